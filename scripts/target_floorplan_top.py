#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import sys

# odb exists only inside OpenROAD's interpreter, so a plain python3 call
# starts the script again there
try:
    import odb
except ImportError:
    if not shutil.which("openroad"):
        sys.exit("target_floorplan_top: openroad is not on the path")
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

TOP_ASPECT = 2.0
LANE_ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
CHANNEL_UM = 12.0
LANES = 4
EDGES = {
    "west": ["s_nz_*", "s_vec_*"],
    "east": ["m_res_*", "clk", "rst_n"],
    "south": ["reg_*"],
    "north": ["scan_*"],
}

results = []


def judge(passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {text}")


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"target_floorplan_top: cannot read {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"target_floorplan_top: {path} holds no design")
    block = db.getChip().getBlock()
    if block.getName() != "spmv_top":
        sys.exit(f"target_floorplan_top: {path} holds {block.getName()}, not spmv_top")
    return block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_outline(block):
    for name, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        aspect = box.dy() / box.dx()
        judge(abs(aspect / TOP_ASPECT - 1) <= ASPECT_TOLERANCE,
              f"top {name} {microns(block, box.dx()):.3f} x {microns(block, box.dy()):.3f} um, "
              f"aspect {aspect:.3f} (target {TOP_ASPECT} tall within {ASPECT_TOLERANCE:.0%})")


def check_lanes(block):
    lanes = [block.findInst(f"u_lane{k}") for k in range(LANES)]
    if None in lanes or any(lane.getMaster().getName() != "spmv_lane" for lane in lanes):
        sys.exit("target_floorplan_top: u_lane0 to u_lane3 are not all spmv_lane instances")
    master = lanes[0].getMaster()
    aspect = master.getWidth() / master.getHeight()
    judge(abs(aspect / LANE_ASPECT - 1) <= ASPECT_TOLERANCE,
          f"lane {microns(block, master.getWidth()):.3f} x {microns(block, master.getHeight()):.3f} um, "
          f"aspect {aspect:.3f} (target {LANE_ASPECT} wide within {ASPECT_TOLERANCE:.0%})")
    for k, lane in enumerate(lanes):
        judge(lane.getOrient() == "R0", f"u_lane{k} is {lane.getOrient()} (R0)")
    columns = {lane.getBBox().xMin() for lane in lanes}
    judge(len(columns) == 1, "lanes stand in one column" if len(columns) == 1
          else f"lanes start at {len(columns)} different x positions")

    # lane 0 at the south, each channel open and at most 12 um
    for k in range(1, LANES):
        channel = microns(block, lanes[k].getBBox().yMin() - lanes[k - 1].getBBox().yMax())
        judge(0 < channel <= CHANNEL_UM,
              f"channel between u_lane{k - 1} and u_lane{k} is {channel:.3f} um (above 0, at most {CHANNEL_UM:g})")
    return lanes


def slot_of(name):
    match = re.fullmatch(r"s_nz_(tdata|tkeep)\[(\d+)\]", name)
    if not match:
        return None
    return int(match.group(2)) // (96 if match.group(1) == "tdata" else 12)


def check_pins(block, lanes):
    die = block.getDieArea()
    wrong = {}
    count = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        edges = [edge for edge, patterns in EDGES.items()
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        placed = [pin for pin in term.getBPins() if pin.getPlacementStatus() not in ("NONE", "UNPLACED")]
        if len(edges) != 1 or not placed:
            wrong[name] = "has no stated edge" if len(edges) != 1 else "is not placed"
            continue
        count += 1
        box = placed[0].getBBox()
        on = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
              "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        if not on[edges[0]]:
            wrong[name] = f"is not on the {edges[0]} edge"
            continue

        # record slot j enters beside lane j, or in half the channel next to it
        slot = slot_of(name)
        if slot is not None:
            lane = lanes[slot].getBBox()
            middle = (box.yMin() + box.yMax()) // 2
            reach = round(CHANNEL_UM / 2 * block.getDbUnitsPerMicron())
            if not lane.yMin() - reach <= middle <= lane.yMax() + reach:
                wrong[name] = f"of slot {slot} is at y {microns(block, middle):.3f} um, not beside u_lane{slot}"
    for name, reason in sorted(wrong.items())[:20]:
        print(f"  {name} {reason}")
    judge(count > 0 and not wrong, f"{count} signal pins on their edges, {len(wrong)} misplaced")


def main():
    parser = argparse.ArgumentParser(description="floorplan targets of the top: outline, lane column, channels and pin edges")
    parser.add_argument("database", help="placed or final database of spmv_top")
    arguments = parser.parse_args()
    block = read(arguments.database)
    check_outline(block)
    lanes = check_lanes(block)
    check_pins(block, lanes)
    passed = all(results)
    print(f"target_floorplan_top: {'clean' if passed else 'FAILED'}, {arguments.database}")
    sys.exit(0 if passed else 1)


main()
