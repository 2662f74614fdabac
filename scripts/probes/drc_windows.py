#!/usr/bin/env python3
"""Which of the die's 10 um windows a sign-off drc run checked.

Usage: $PYTHON_EXE scripts/probes/drc_windows.py DRC_DIR [DRC_DIR ...]

Each DRC_DIR is the drc folder of one `signoff run` (build/signoff/NAME/drc),
in the order in which the runs are to be counted. The folder holds one
windowN.gds per window checked: the die's shapes that touch the window or its
0.6 um margin, kept whole, and the die's boundary on layer 235/0. The die is
the largest box on that layer; a smaller one there is the outline of a block
instance that touches the window, such as a lane at the top, and counts as a
shape. The die is cut into ceil(side / 10 um) squares on each side.
A window file is given to the one square whose margin the most shapes touch;
the script stops when two squares tie, when the shapes outside that square
are more than the tap cell that the check adds (200 shapes within 2 um), when
a file holds no shape, or when a folder holds no window file.

It prints, for each folder, the windows checked, how many no earlier folder
checked, and the count and share checked by it and the folders before it,
then a map of the die with '#' for a window checked and '.' for one not
checked, the north row first.
"""
import glob
import math
import os
import re
import sys

import klayout.db as db

MARGIN_UM = 0.6
# the check's window edges lie on the database grid, up to 0.3 nm from the
# exact fractions used here, so a shape that ends within 1 nm of a margin
# counts as touching it
TOUCH_UM = 0.001
BOUNDARY = (235, 0)
# the tap cell that the check adds, the only shapes allowed outside the window
TAP_SHAPES_MAX = 200
TAP_SIDE_UM = 2.0


def die_and_shapes(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_windows: {path}: {len(tops)} top cells, expected one")
    top = tops[0]
    dbu = layout.dbu
    outlines = []
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        it = top.begin_shapes_rec(index)
        while not it.at_end():
            box = it.shape().bbox().transformed(it.trans())
            it.next()
            if (info.layer, info.datatype) == BOUNDARY:
                outlines.append(box)
            else:
                boxes.append(box)
    if not outlines:
        sys.exit(f"drc_windows: {path}: no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    # the die holds every other outline on the layer
    die = max(outlines, key=lambda box: box.area())
    for box in outlines:
        if box != die:
            if not die.contains(box.p1) or not die.contains(box.p2):
                sys.exit(f"drc_windows: {path}: outline {box} on layer {BOUNDARY[0]}/{BOUNDARY[1]} "
                         f"is not inside the die {die}")
            boxes.append(box)
    if not boxes:
        sys.exit(f"drc_windows: {path}: no shape")
    return dbu, die, boxes


def window_of(path):
    dbu, die, boxes = die_and_shapes(path)
    width = die.width() * dbu
    height = die.height() * dbu
    cols = math.ceil(width / 10.0 - 1e-9)
    rows = math.ceil(height / 10.0 - 1e-9)
    size_x = width / cols
    size_y = height / rows
    if abs(size_x - size_y) > 1e-3:
        sys.exit(f"drc_windows: {path}: windows of {size_x:.4f} by {size_y:.4f} um are not square")
    size = size_x
    # the windows whose margin each shape touches, counted over the shapes
    spans = []
    counts = {}
    for box in boxes:
        x1 = (box.left - die.left) * dbu
        x2 = (box.right - die.left) * dbu
        y1 = (box.bottom - die.bottom) * dbu
        y2 = (box.top - die.bottom) * dbu
        # square c touches [x1, x2] when c*s - m <= x2 and (c+1)*s + m >= x1
        reach = MARGIN_UM + TOUCH_UM
        span = (max(0, math.ceil((x1 - reach) / size - 1 - 1e-9)),
                min(cols - 1, math.floor((x2 + reach) / size + 1e-9)),
                max(0, math.ceil((y1 - reach) / size - 1 - 1e-9)),
                min(rows - 1, math.floor((y2 + reach) / size + 1e-9)))
        spans.append(span)
        counts[span] = counts.get(span, 0) + 1
    touched = {}
    for (c1, c2, r1, r2), n in counts.items():
        for col in range(c1, c2 + 1):
            for row in range(r1, r2 + 1):
                touched[(col, row)] = touched.get((col, row), 0) + n
    best = max(touched.values())
    winners = [w for w, n in touched.items() if n == best]
    if len(winners) != 1:
        sys.exit(f"drc_windows: {path}: {len(winners)} windows touched by {best} of {len(boxes)} shapes")
    col, row = winners[0]
    # the shapes outside it must be the one tap cell that the check adds
    outside = [box for box, (c1, c2, r1, r2) in zip(boxes, spans)
               if not (c1 <= col <= c2 and r1 <= row <= r2)]
    if outside:
        joined = outside[0]
        for box in outside[1:]:
            joined = joined + box
        if len(outside) > TAP_SHAPES_MAX or joined.width() * dbu > TAP_SIDE_UM or joined.height() * dbu > TAP_SIDE_UM:
            sys.exit(f"drc_windows: {path}: {len(outside)} shapes outside window ({col}, {row}) "
                     f"over {joined.width() * dbu:.3f} by {joined.height() * dbu:.3f} um, more than a tap cell")
    return (cols, rows, size), (col, row)


def main(argv):
    if not argv:
        sys.exit(__doc__)
    grid = None
    seen = set()
    for folder in argv:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1)))
        if not files:
            sys.exit(f"drc_windows: {folder}: no window*.gds")
        windows = set()
        for path in files:
            this_grid, window = window_of(path)
            if grid is None:
                grid = this_grid
            elif this_grid[:2] != grid[:2]:
                sys.exit(f"drc_windows: {path}: grid {this_grid[:2]} differs from {grid[:2]}")
            if window in windows:
                sys.exit(f"drc_windows: {path}: window {window} twice in one run")
            windows.add(window)
        new = windows - seen
        seen |= windows
        total = grid[0] * grid[1]
        print(f"{folder}: {len(windows)} windows, {len(new)} new, together {len(seen)} of {total}, "
              f"{100.0 * len(seen) / total:.1f}%")
    cols, rows, size = grid
    print(f"grid: {cols} columns by {rows} rows of {size:.3f} um; '#' checked, '.' not")
    for row in range(rows - 1, -1, -1):
        line = "".join("#" if (col, row) in seen else "." for col in range(cols))
        print(f"row {row:<3} {line}")


if __name__ == "__main__":
    main(sys.argv[1:])
