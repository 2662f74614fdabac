#!/usr/bin/env python3
import argparse
import os
import sys

from rtl_netlist import PROJECT, ReadError, read, read_list

LEVEL = "spmv_top"
CLOCK = "reg_clk"
RESET = "rst_n"


def fail(message):
    sys.exit(f"check_reset_cone: {message}")


def exemptions(path):
    found = {}
    for number, line in read_list(path):
        name, _, reason = line.partition(" ")
        if not reason.strip():
            fail(f"{path} line {number}: {name} has no reason")
        found[name] = reason.strip()
    return found


def main():
    parser = argparse.ArgumentParser(description=f"{CLOCK} flops must see {RESET} only through {CLOCK} edges")
    parser.add_argument("--root", default=PROJECT, help="folder that holds rtl/ (default the checkout)")
    parser.add_argument("--exempt", default=os.path.join(PROJECT, "tests", "cases", "reset_cone", "exempt.txt"))
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "rtl_checks", "reset_cone"))
    arguments = parser.parse_args()
    exempt = exemptions(arguments.exempt)

    try:
        netlist = read(LEVEL, os.path.abspath(arguments.root), os.path.abspath(arguments.out), ["spmv_lane"])
        reset = set(netlist.port_bits(RESET))
        if not reset:
            fail(f"{LEVEL} has no port {RESET}")

        # flops that the reset clears at once, at their own asynchronous pins
        # or through another such flop's output
        cleared = set()
        growing = True
        while growing:
            growing = False
            for flop in netlist.flops:
                for bit, pins in zip(flop.q, flop.asynchronous):
                    if bit in cleared or not isinstance(bit, int):
                        continue
                    if any(source[2] in reset or source[2] in cleared for source in netlist.cone(pins)):
                        cleared.add(bit)
                        growing = True

        registers = [register for register in netlist.registers() if netlist.clock_port(register[1]) == CLOCK]
        if not registers:
            fail(f"no {CLOCK} flop found in {LEVEL}")

        # the synchronizer's own stages take the reset at their reset pins
        stages = [register for register in registers if register[3] and set(register[3]) <= reset]
        stage_bits = {bit for register in stages for bit in register[4]}

        # an exempt flop may sample a stage's output as data, and nothing else that the reset clears
        offences = []
        used = {}
        for label, _, data, asynchronous, _ in registers:
            if asynchronous and set(asynchronous) <= reset:
                continue
            held = {source for source in netlist.cone(data) if source[2] in reset or source[2] in cleared}
            pins = {source for source in netlist.cone(asynchronous) if source[2] in reset or source[2] in cleared}
            found = [f"data cone holds {source[1]}" for source in sorted(held)]
            found += [f"asynchronous pin reaches {source[1]}" for source in sorted(pins)]
            if found and label in exempt and not pins and all(source[2] in stage_bits for source in held):
                used[label] = found
            elif found:
                offences.append((label, found))
    except ReadError as error:
        fail(str(error))

    print(f"{len(registers)} {CLOCK} registers in {LEVEL}, {len(cleared)} flop bits cleared at once by {RESET}")
    for register in stages:
        print(f"reset stage {register[0]}: asynchronous reset from {RESET}")
    for label, found in used.items():
        print(f"exempt {label}: {', '.join(found)} ({exempt[label]})")
    for label, found in offences:
        note = " (listed as exempt, but it takes more than a reset stage's output)" if label in exempt else ""
        print(f"FAIL {label}: {', '.join(found)}{note}")
    stale = sorted(set(exempt) - set(used) - {label for label, _ in offences})
    for label in stale:
        present = any(register[0] == label for register in registers)
        print(f"FAIL exemption {label}: {'takes no core reset' if present else f'no such {CLOCK} flop'}")
    passed = not offences and not stale
    print(f"{'PASS' if passed else 'FAIL'} reset cone, {LEVEL}: {len(offences)} of {len(registers)} {CLOCK} registers "
          f"see {RESET} other than through a {CLOCK} edge, {len(stages)} reset stages, {len(used)} exempt")
    sys.exit(0 if passed else 1)


main()
