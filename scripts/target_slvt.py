#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

LIMIT_PCT = 32.0
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# a linked block lives only as long as its Tech and Design objects
held = []


# runs inside OpenROAD's Python, where odb and the linker exist
def load_block(path, level, lefs):
    import odb
    if path.endswith(".odb"):
        db = odb.dbDatabase.create()
        if odb.read_db(db, path) is None or db.getChip() is None:
            raise SystemExit(f"target_slvt: {path} holds no design")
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


def measure(path, level, lefs):
    block = load_block(path, level, lefs)
    cells = slvt = lanes = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "spmv_lane":
            lanes += 1
        elif STANDARD.search(master) and not PHYSICAL.match(master):
            cells += 1
            slvt += master.endswith("_SL")
    print(json.dumps({"cells": cells, "slvt": slvt, "lanes": lanes}))


def measured(path, level, lefs):
    if not os.path.isfile(path):
        sys.exit(f"target_slvt: cannot read {path}")
    if not shutil.which("openroad"):
        sys.exit("target_slvt: openroad is not on the path")
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", __file__,
               "--measure", level, path, *[f"--lef={lef}" for lef in lefs]]
    run = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith("{")]
    if run.returncode or len(lines) != 1:
        lines = (run.stdout + run.stderr).splitlines()
        sys.stderr.write("\n".join([line for line in lines if line.startswith("target_slvt:")] or lines[-20:]) + "\n")
        sys.exit(f"target_slvt: OpenROAD could not count the cells of {path}")
    return json.loads(lines[0])


def judge(name, cells, slvt):
    if cells == 0:
        print(f"FAIL {name}: no standard cells found")
        return False
    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} {name}: SLVT {slvt} of {cells} standard cells, {share:.1f}% (limit {LIMIT_PCT:.0f}%)")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells by level and over the chip")
    parser.add_argument("--lane", help="lane netlist (.v) or database (.odb)")
    parser.add_argument("--top", help="top netlist (.v) or database (.odb)")
    parser.add_argument("--lane-lef", help="lane abstract, for linking a top netlist")
    parser.add_argument("--lef", action="append", default=[], help=argparse.SUPPRESS)
    parser.add_argument("--kit", default=os.path.join(PROJECT, "build", "kit"),
                        help="run-time macro set, whose LEFs are read for a netlist")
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
    passed = all([judge(level, result["cells"], result["slvt"]) for level, result in results.items()])

    # the chip counts the top once and the lane once for each instance
    if len(results) == 2:
        lanes = results["top"]["lanes"]
        if lanes == 0:
            print("FAIL chip: the top holds no spmv_lane instance")
            passed = False
        else:
            cells = results["top"]["cells"] + lanes * results["lane"]["cells"]
            slvt = results["top"]["slvt"] + lanes * results["lane"]["slvt"]
            passed = judge(f"chip (top and {lanes} lanes)", cells, slvt) and passed
    sys.exit(0 if passed else 1)


main()
