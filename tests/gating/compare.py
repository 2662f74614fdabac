#!/usr/bin/env python3
"""Compare the frozen and the current RTL's runs of one bench test, cycle by cycle."""

import argparse
import re
import sys

GATES = ["lane0", "lane1", "lane2", "lane3", "inbuf", "dist", "vecload", "rowq", "collect"]
LINE = re.compile(r"^(\d+) ([01]) ([01]{9}) ([01]{4}) ([01]{4}) ([01]{4}) ([0-9a-f]{32}) ([01]) ([0-9a-f]{8})$")
VECLOAD = GATES.index("vecload")
FIGURE = re.compile(r"^FIGURE (load_start_ns|load_end_ns|idle_start_ns|idle_end_ns) ([0-9.]+)$")

# comparison starts this many edges after the first edge that sees the core in reset
SETTLE_EDGES = 4

# most that a gate's share of the workload's load phase may rise over the frozen RTL's
RISE_LIMIT_POINTS = 15.0


def fail(name, reason):
    print(f"gating {name} FAIL: {reason}")
    sys.exit(1)


def read_log(name, path):
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        fail(name, f"cannot read {path}: {error}")
    if "BENCH PASS" not in text:
        fail(name, f"the bench did not pass in {path}")
    figures = {}
    for line in text:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2)) * 1000.0
    return figures


def read_trace(name, path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail(name, f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                fail(name, f"{path} line {number} does not parse: {line.strip()!r}")
            # win_ready and win_swapped are printed lane 3 first
            ready = match.group(4)[::-1]
            swapped = match.group(5)[::-1]
            rows.append((int(match.group(1)), match.group(2), match.group(3), match.groups()[5:], ready, swapped))
    if not rows:
        fail(name, f"{path} is empty")
    return rows


def share(rows, low, high):
    picked = [row for row in rows if low <= row[0] <= high]
    if not picked:
        return None, 0
    counts = [sum(row[2][gate] == "1" for row in picked) for gate in range(len(GATES))]
    return counts, len(picked)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("frozen_log")
    parser.add_argument("frozen_trace")
    parser.add_argument("current_log")
    parser.add_argument("current_trace")
    args = parser.parse_args()
    name = args.name

    frozen_figures = read_log(name, args.frozen_log)
    current_figures = read_log(name, args.current_log)
    frozen = read_trace(name, args.frozen_trace)
    current = read_trace(name, args.current_trace)

    if frozen_figures != current_figures:
        fail(name, f"the bench's windows differ: frozen {frozen_figures}, current {current_figures}")
    if len(frozen) != len(current):
        fail(name, f"the runs last {len(frozen)} and {len(current)} edges")

    start = next((index for index, row in enumerate(current) if row[1] == "0"), None)
    if start is None:
        fail(name, "the core never enters reset")
    start += SETTLE_EDGES

    shorter = [0] * len(GATES)
    first_shorter = [None] * len(GATES)
    vecload_longer = 0
    vecload_unpaired = 0
    first_unpaired = None
    for index in range(start, len(current)):
        old = frozen[index]
        new = current[index]
        if old[0] != new[0]:
            fail(name, f"edge times differ: {old[0]} against {new[0]} ps")
        if old[3] != new[3]:
            fail(name, f"ports differ at {new[0]} ps: frozen {' '.join(old[3])}, current {' '.join(new[3])}")
        for gate in range(len(GATES)):
            if old[2][gate] == "1" and new[2][gate] == "0":
                shorter[gate] += 1
                if first_shorter[gate] is None:
                    first_shorter[gate] = new[0]

        # the current RTL's vector broadcast gate also passes the edge after a
        # cycle in which an open lane's win_ready of the cycle before differs
        # from its win_swapped. no other edge may be added to the frozen RTL's,
        # and release 1.7 adds none in any run (655 in window, 131 in bursts and
        # 874 in workload, all with that cause). the load share cannot show a
        # fault here, because pending swaps already hold the gate open through
        # the workload's load phase.
        if old[2][VECLOAD] == "0" and new[2][VECLOAD] == "1":
            vecload_longer += 1
            before = current[index - 1]
            sampled = current[index - 2]
            if not any(before[2][lane] == "1" and sampled[4][lane] != before[5][lane] for lane in range(4)):
                vecload_unpaired += 1
                if first_unpaired is None:
                    first_unpaired = new[0]
    compared = len(current) - start
    print(f"gating {name}: {compared} edges compared, ports equal")
    for gate in range(len(GATES)):
        if shorter[gate]:
            print(f"gating {name}: {GATES[gate]} closed on {shorter[gate]} edges that the frozen RTL passes, first at {first_shorter[gate]} ps")
    if any(shorter):
        fail(name, "a gate closes where the frozen RTL's is open")

    windows = {"run": (current[start][0], current[-1][0])}
    if current_figures:
        for key in ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"):
            if key not in current_figures:
                fail(name, f"FIGURE {key} is missing")
        windows["load"] = (current_figures["load_start_ns"], current_figures["load_end_ns"])
        windows["idle"] = (current_figures["idle_start_ns"], current_figures["idle_end_ns"])

    print(f"{'gate':8s}" + "".join(f" {window + ' frozen':>13s} {window + ' now':>10s}" for window in windows))
    results = {}
    for window, (low, high) in windows.items():
        old_counts, edges = share(frozen, low, high)
        new_counts, _ = share(current, low, high)
        if old_counts is None:
            fail(name, f"the {window} window holds no edge")
        results[window] = (old_counts, new_counts, edges)
    for gate, label in enumerate(GATES):
        cells = ""
        for window in windows:
            old_counts, new_counts, edges = results[window]
            cells += f" {100.0 * old_counts[gate] / edges:12.2f}% {100.0 * new_counts[gate] / edges:9.2f}%"
        print(f"{label:8s}{cells}")
    print("edges   " + "".join(f" {results[window][2]:13d} {results[window][2]:10d}" for window in windows))

    if "load" in results:
        old_counts, new_counts, edges = results["load"]
        risen = [f"{label} by {100.0 * (new_counts[gate] - old_counts[gate]) / edges:.2f} points"
                 for gate, label in enumerate(GATES)
                 if 100.0 * (new_counts[gate] - old_counts[gate]) / edges > RISE_LIMIT_POINTS]
        if risen:
            fail(name, f"open for longer in the load phase: {', '.join(risen)} (limit {RISE_LIMIT_POINTS:.0f})")

    if "idle" in results:
        open_gates = [label for gate, label in enumerate(GATES) if results["idle"][1][gate]]
        if open_gates:
            fail(name, f"open in the idle phase: {', '.join(open_gates)}")
        print(f"gating {name}: every gate closed in all {results['idle'][2]} idle edges")

    print(f"gating {name}: vecload open on {vecload_longer} edges that the frozen RTL closes, "
          f"{vecload_longer - vecload_unpaired} of them with a window swap pending")
    if vecload_unpaired:
        fail(name, f"vecload open on {vecload_unpaired} edges with no window swap pending, first at {first_unpaired} ps")
    print(f"gating {name} PASS")


if __name__ == "__main__":
    main()
