#!/usr/bin/env python3
import argparse
import collections
import re
import sys

DUT = ("power_tb", "bench", "dut")
LANE = re.compile(r"u_lane\d$")


def fail(message):
    sys.exit(f"idle_clocked: {message}")


# scopes of the dump under the engine, each with its variables and their codes
def header(stream):
    scopes = collections.defaultdict(dict)
    path = []
    for number, line in enumerate(stream, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            if not path:
                fail(f"line {number}: $upscope without a scope")
            path.pop()
        elif words[0] == "$var":
            if len(words) < 6:
                fail(f"line {number}: cannot read {line.strip()!r}")
            scopes[tuple(path)][words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            return scopes
    fail("the dump ends before $enddefinitions")


def changes(stream, codes):
    counted = collections.Counter()
    for line in stream:
        if line[0] in "01xzXZ":
            code = line[1:].rstrip("\n")
        elif line[0] in "bBrR":
            code = line.split()[1]
        else:
            continue
        if code in codes:
            counted[code] += 1
    return counted


def main():
    parser = argparse.ArgumentParser(description="flops, gates and memories that see clock edges in a dump of the idle phase")
    parser.add_argument("vcd", help="dump of the idle window written by scripts/target_idle_power.py")
    arguments = parser.parse_args()
    try:
        stream = open(arguments.vcd)
    except OSError as error:
        fail(f"cannot read {arguments.vcd} ({error})")

    with stream:
        scopes = header(stream)
        if DUT not in scopes:
            fail(f"{arguments.vcd} holds no scope {'.'.join(DUT)}")

        # a flop is a cell scope with CLK and QN, a gate one with GCLK, a memory one with a clk pin
        cells = {}
        for path, variables in scopes.items():
            if path[:3] != DUT or len(path) < 4:
                continue
            inside = path[3:]
            level = inside[0] if LANE.match(inside[0]) and len(inside) > 1 else "top"
            name = "/".join(inside[1:] if level != "top" else inside)
            if "GCLK" in variables and "CLK" in variables:
                cells[path] = ("gate", level, name, variables["GCLK"])
            elif "CLK" in variables and "QN" in variables:
                cells[path] = ("flop", level, name, variables["CLK"])
            elif {"clk", "rd_out"} <= set(variables) or {"rclk", "rdata_out"} <= set(variables):
                cells[path] = ("memory", level, name, variables.get("clk", variables.get("rclk")))
        if not any(kind == "flop" for kind, *_ in cells.values()):
            fail(f"no flop scope under {'.'.join(DUT)} in {arguments.vcd}")
        counted = changes(stream, {code for *_, code in cells.values()})

    # clocked means at least one rising edge in the window
    totals = collections.Counter()
    clocked = collections.Counter()
    units = collections.Counter()
    for kind, level, name, code in cells.values():
        totals[kind, level] += 1
        if counted[code] >= 2:
            clocked[kind, level] += 1
            if kind != "flop" or level == "top":
                units[kind, level, name if kind != "flop" else name.split("/")[0]] += 1

    levels = sorted({level for _, level in totals}, key=lambda level: (level != "top", level))
    for level in levels:
        print(f"{level}: " + ", ".join(f"{clocked[kind, level]} of {totals[kind, level]} {plural} clocked"
                                       for kind, plural in (("flop", "flops"), ("gate", "gates"), ("memory", "memories"))
                                       if totals[kind, level]))
    for (kind, level, name), count in sorted(units.items()):
        print(f"  {level} {kind} {name}" + (f": {count}" if kind == "flop" else ""))
    flops = sum(count for (kind, _), count in totals.items() if kind == "flop")
    running = sum(count for (kind, _), count in clocked.items() if kind == "flop")
    print(f"engine: {running} of {flops} flops see clock edges in the idle window")


main()
