#!/usr/bin/env python3
import argparse
import os
import re
import sys

from rtl_netlist import PROJECT, ReadError, read, read_list


def fail(message):
    sys.exit(f"check_unscanned: {message}")


# flop names, one a line, and a closing line "count N"
def expected_flops(path):
    names = []
    count = None
    for number, line in read_list(path):
        fields = line.split()
        if fields[0] == "count" and len(fields) == 2 and fields[1].isdigit() and count is None:
            count = int(fields[1])
        elif len(fields) == 1 and count is None:
            if fields[0] in names:
                fail(f"{path} line {number}: {fields[0]} is listed twice")
            names.append(fields[0])
        else:
            fail(f"{path} line {number}: cannot read {line!r}")
    if count is None:
        fail(f"{path} has no count line")
    if count != len(names):
        fail(f"{path} lists {len(names)} flops but gives the count {count}")
    return names


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(
        description="flops with an asynchronous reset or set, against the list of flops left out of scan")
    parser.add_argument("--level", required=True, choices=["spmv_top", "spmv_lane"])
    parser.add_argument("--list", help="expected flops (default tests/cases/unscanned/LEVEL.txt)")
    parser.add_argument("--root", default=PROJECT, help="folder that holds rtl/ (default the checkout)")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "rtl_checks", "unscanned"))
    arguments = parser.parse_args()
    default = os.path.join(PROJECT, "tests", "cases", "unscanned", f"{arguments.level}.txt")
    listed = expected_flops(arguments.list or default)

    blackboxes = ["spmv_lane"] if arguments.level == "spmv_top" else []
    try:
        netlist = read(arguments.level, os.path.abspath(arguments.root), os.path.abspath(arguments.out), blackboxes)
        if not netlist.flops:
            fail(f"no flop found in {arguments.level}")
        found = {}
        for flop in netlist.flops:
            for bit, pins in zip(flop.q, flop.asynchronous):
                if pins:
                    found[flop.bit_name(bit)] = sorted({source[1] for source in netlist.cone(pins)})
    except ReadError as error:
        fail(str(error))

    for name in sorted(found, key=natural):
        print(f"{name}: asynchronous pin from {', '.join(found[name]) or 'a constant'}")
    unlisted = sorted(set(found) - set(listed), key=natural)
    absent = [name for name in listed if name not in found]
    for name in unlisted:
        print(f"FAIL {name} has an asynchronous reset or set and is not listed")
    for name in absent:
        print(f"FAIL {name} is listed but has no asynchronous reset or set in the RTL")
    passed = not unlisted and not absent
    total = sum(len(flop.q) for flop in netlist.flops)
    print(f"{'PASS' if passed else 'FAIL'} unscanned flops, {arguments.level}: {len(found)} of {total} flop bits "
          f"with an asynchronous reset or set, {len(listed)} listed")
    sys.exit(0 if passed else 1)


main()
