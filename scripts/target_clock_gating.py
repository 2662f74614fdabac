#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

LIMIT_PCT = 85.0
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB)")
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# a linked block lives only as long as its Tech and Design objects
held = []


# runs inside OpenROAD's Python, where odb and the linker exist
def load_block(path, level, lefs):
    import odb
    if path.endswith(".odb"):
        db = odb.dbDatabase.create()
        if odb.read_db(db, path) is None or db.getChip() is None:
            raise SystemExit(f"target_clock_gating: {path} holds no design")
        return db.getChip().getBlock()
    from openroad import Design, Tech
    tech = Tech()
    held.append(tech)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    for lef in [os.path.join(platform, "asap7_tech_1x_201209.lef"),
                *[os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")],
                *lefs]:
        tech.readLef(lef)
    design = Design(tech)
    held.append(design)
    design.readVerilog(path)
    design.link(f"spmv_{level}")
    return design.getBlock()


# Walks back from a clock pin through repeaters. True when a clock gate is
# met, False at an input port, and anything else stops the script, since a
# clock through other logic cannot be judged here.
def behind_gate(iterm, known):
    net = iterm.getNet()
    trail = []
    while True:
        if net is None:
            raise SystemExit(f"target_clock_gating: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                             "has no clock net")
        if net.getName() in known:
            gated = known[net.getName()]
            break
        trail.append(net.getName())
        if any(term.getIoType() == "INPUT" for term in net.getBTerms()):
            gated = False
            break
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            raise SystemExit(f"target_clock_gating: clock net {net.getName()} has {len(drivers)} drivers")
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if GATE.match(master):
            gated = True
            break
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if not REPEATER.match(master) or len(inputs) != 1:
            raise SystemExit(f"target_clock_gating: clock net {net.getName()} is driven by "
                             f"{inst.getName()} ({master}), which is neither a repeater nor a clock gate")
        net = inputs[0].getNet()
    for name in trail:
        known[name] = gated
    return gated


def measure(path, level, lefs):
    block = load_block(path, level, lefs)
    known = {}
    flops = gated = 0
    lanes = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "spmv_lane":
            lanes[inst.getName()] = behind_gate(inst.findITerm("clk"), known)
        elif FLOP.match(master):
            clock = inst.findITerm("CLK")
            if clock is None:
                raise SystemExit(f"target_clock_gating: flop {inst.getName()} ({master}) has no CLK pin")
            flops += 1
            gated += behind_gate(clock, known)
    print(json.dumps({"flops": flops, "gated": gated, "lanes": lanes}))


def measured(path, level, lefs):
    if not os.path.isfile(path):
        sys.exit(f"target_clock_gating: cannot read {path}")
    if not shutil.which("openroad"):
        sys.exit("target_clock_gating: openroad is not on the path")
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", __file__,
               "--measure", level, path, *[f"--lef={lef}" for lef in lefs]]
    run = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith("{")]
    if run.returncode or len(lines) != 1:
        lines = (run.stdout + run.stderr).splitlines()
        sys.stderr.write("\n".join([line for line in lines if line.startswith("target_clock_gating:")] or lines[-20:]) + "\n")
        sys.exit(f"target_clock_gating: OpenROAD could not trace the clocks of {path}")
    return json.loads(lines[0])


def judge(name, flops, gated):
    if flops == 0:
        print(f"FAIL {name}: no flops found")
        return False
    share = 100.0 * gated / flops
    verdict = "PASS" if share >= LIMIT_PCT else "FAIL"
    print(f"{verdict} {name}: {gated} of {flops} flops behind a clock gate, {share:.1f}% (limit {LIMIT_PCT:.0f}%)")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="share of flops behind a clock gate by level and over the chip")
    parser.add_argument("--lane", help="lane netlist (.v) or database (.odb)")
    parser.add_argument("--top", help="top netlist (.v) or database (.odb)")
    parser.add_argument("--lane-lef", help="lane abstract, for linking a top netlist")
    parser.add_argument("--kit", default=os.path.join(PROJECT, "build", "kit"),
                        help="run-time macro set, whose LEFs are read for a netlist")
    parser.add_argument("--lef", action="append", default=[], help=argparse.SUPPRESS)
    parser.add_argument("--measure", nargs=2, metavar=("LEVEL", "FILE"), help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.measure:
        measure(arguments.measure[1], arguments.measure[0], arguments.lef)
        return
    if not arguments.lane and not arguments.top:
        parser.error("give --lane, --top or both")
    lefs = sorted(glob.glob(os.path.join(arguments.kit, "*.lef")))

    # the lane abstract would stand in for the lane's own netlist, so only the top reads it
    results = {}
    for level in ("lane", "top"):
        path = getattr(arguments, level)
        if path:
            extra = [arguments.lane_lef] if level == "top" and arguments.lane_lef else []
            results[level] = measured(path, level, lefs + extra)
    passed = all([judge(level, result["flops"], result["gated"]) for level, result in results.items()])

    # A lane whose clk pin sits behind a root gate has every flop gated at
    # the chip, and otherwise keeps its own share.
    if len(results) == 2:
        lanes = results["top"]["lanes"]
        for name, gated in sorted(lanes.items()):
            print(f"{name}/clk: {'behind a root gate' if gated else 'not gated at the top'}")
        if not lanes:
            print("FAIL chip: the top holds no spmv_lane instance")
            passed = False
        else:
            lane = results["lane"]
            flops = results["top"]["flops"] + len(lanes) * lane["flops"]
            gated = results["top"]["gated"] + sum(lane["flops"] if root else lane["gated"]
                                                  for root in lanes.values())
            passed = judge(f"chip (top and {len(lanes)} lanes)", flops, gated) and passed
    sys.exit(0 if passed else 1)


main()
