#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))
CHAINS = 8
LANES = 4
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLOP_OUTPUT = "buf (QN, int_fwire_IQN);"
RESULT = re.compile(r"^chain (\d+) length (\d+) checked (\d+) errors (\d+) first_error (-?\d+)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CELL_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]*_$")
# synthesis names a synchronizer's last stage after the output that it drives
SYNC_OUTPUT = re.compile(r"(sync[^.]*)\.(rst_out_n|data_out)$")


def fail(message):
    sys.exit(f"scan_shift: {message}")


# lengths of chains 0 to 7 and their flops, from the order that the scan stitch wrote
def read_chains(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    if not lines or lines[0].split() != ["chain", "position", "instance"]:
        fail(f"{path} does not start with the header 'chain position instance'")
    lengths = [0] * CHAINS
    members = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path} line {number}: cannot read {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        if chain >= CHAINS or position != lengths[chain]:
            fail(f"{path} line {number}: chain {chain} position {position} is out of order")
        lengths[chain] += 1
        members.add(fields[2].replace("\\", ""))
    if 0 in lengths:
        fail(f"{path} lists no flop for chain {lengths.index(0)}")
    return lengths, members


# flop names, one a line, and a closing line "count N", as the RTL names them
def read_unscanned(path):
    try:
        with open(path) as stream:
            lines = [line.split("#")[0].strip() for line in stream]
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    names = [line for line in lines if line and not line.startswith("count ")]
    counts = [line.split()[1] for line in lines if line.startswith("count ")]
    if len(counts) != 1 or not counts[0].isdigit() or int(counts[0]) != len(names) or len(set(names)) != len(names):
        fail(f"{path} does not hold distinct names and one count line that matches them")
    return set(names)


# The flops of the netlist's module that no chain holds, against the list.
# Synthesis names a flop after its register with the cell type appended
# (u_resets/u_core_sync/stage1$_DFF_PN0_), and the list uses the RTL's name.
def check_unchained(netlist_path, module, members, list_path):
    with open(netlist_path) as stream:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", stream.read(), flags=re.S)
    body = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if body is None:
        fail(f"{netlist_path} holds no module {module}")
    flops = {name.replace("\\", "") for master, name in INSTANCE.findall(body.group(1)) if FLOP.match(master)}
    if not flops:
        fail(f"{netlist_path} holds no flop in {module}")
    passed = True
    for name in sorted(members - flops):
        print(f"FAIL {module}: the chain order names {name}, which is no flop of {netlist_path}")
        passed = False
    unchained = {SYNC_OUTPUT.sub(r"\1.stage2", CELL_SUFFIX.sub("", name).replace("/", ".")): name
                 for name in flops - members}
    if len(unchained) != len(flops - members):
        fail(f"two flops of {module} that no chain holds have the same register name")
    listed = read_unscanned(list_path)
    for name in sorted(set(unchained) - listed):
        print(f"FAIL {module}: {unchained[name]} is on no chain and not in {list_path}")
        passed = False
    for name in sorted(listed - set(unchained)):
        print(f"FAIL {module}: {name} is listed in {list_path} but is on a chain or not in the netlist")
        passed = False
    print(f"{'PASS' if passed else 'FAIL'} unscanned flops, {module}: {len(unchained)} of {len(flops)} flops "
          f"on no chain, {len(listed)} listed")
    return passed


def netlist(path, folder):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    if not path.endswith(".odb"):
        return path
    written = os.path.join(folder, os.path.basename(path)[:-4] + ".v")
    script = os.path.join(folder, "write_verilog.tcl")
    with open(script, "w") as stream:
        stream.write("read_db $::env(SCAN_DATABASE)\nwrite_verilog $::env(SCAN_NETLIST)\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                         env=dict(os.environ, SCAN_DATABASE=path, SCAN_NETLIST=written),
                         capture_output=True, text=True)
    if run.returncode or not os.path.isfile(written):
        fail(f"OpenROAD could not write {path} as Verilog:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return written


# The kit's models cover RVT only and are copied once for each flavour.
# Every flop gets a 50 ps output delay in the copy, because zero-delay
# flops race a clock that passes through buffers and gates in simulation.
def cell_models(folder):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    text = []
    for name in KIT_MODELS:
        try:
            with open(os.path.join(kit, name)) as stream:
                model = stream.read()
        except OSError as error:
            fail(f"cannot read the kit's cell models ({error})")
        if "SEQ" in name:
            if FLOP_OUTPUT not in model:
                fail(f"{name} no longer drives QN as '{FLOP_OUTPUT}'")
            model = model.replace(FLOP_OUTPUT, "buf #(0.05) (QN, int_fwire_IQN);")
        text += [model.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for flavour in ("R", "L", "SL")]
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as stream:
        stream.write("\n".join(text))
    return path


def main():
    parser = argparse.ArgumentParser(description="shift random bits through every scan chain of a netlist")
    parser.add_argument("--lane", required=True, help="lane netlist (.v) or database (.odb)")
    parser.add_argument("--lane-chains", required=True, help="chain order written by the lane's scan stitch")
    parser.add_argument("--lane-unscanned", required=True, help="the lane's flops that no chain may hold")
    parser.add_argument("--top", help="top netlist (.v) or database (.odb); the top is then simulated with its lanes")
    parser.add_argument("--top-chains", help="chain order written by the top's scan stitch")
    parser.add_argument("--top-unscanned", help="the top's flops that no chain may hold")
    parser.add_argument("--out", help="work folder (default build/targets/scan_shift/LEVEL)")
    arguments = parser.parse_args()
    if len({bool(arguments.top), bool(arguments.top_chains), bool(arguments.top_unscanned)}) > 1:
        parser.error("--top, --top-chains and --top-unscanned go together")
    missing = [tool for tool in ("iverilog", "vvp", "openroad") if not shutil.which(tool)]
    if missing:
        fail(f"{', '.join(missing)} not on the path")
    level = "top" if arguments.top else "lane"
    folder = os.path.abspath(arguments.out or os.path.join(PROJECT, "build", "targets", "scan_shift", level))
    os.makedirs(folder, exist_ok=True)

    # chains 0 to 7 are the level's own, and at the top lane k has 8k+8 to 8k+15
    lengths, members = read_chains(arguments.lane_chains)
    sources = [netlist(arguments.lane, folder)]
    listed = check_unchained(sources[0], "spmv_lane", members, arguments.lane_unscanned)
    if arguments.top:
        top_lengths, members = read_chains(arguments.top_chains)
        lengths = top_lengths + lengths * LANES
        sources.append(netlist(arguments.top, folder))
        listed = check_unchained(sources[1], "spmv_top", members, arguments.top_unscanned) and listed
    with open(os.path.join(folder, "lengths.txt"), "w") as stream:
        stream.write("\n".join(str(length) for length in lengths) + "\n")

    macros = [os.path.join(PROJECT, "tb", "macros", name) for name in sorted(os.listdir(os.path.join(PROJECT, "tb", "macros")))]
    compile_command = ["iverilog", "-g2012", "-o", os.path.join(folder, "scan_shift.vvp"),
                       "-s", "scan_shift_tb", f"-Pscan_shift_tb.CHAINS={len(lengths)}",
                       os.path.join(HERE, "scan_shift_tb.sv"), os.path.join(HERE, f"spmv_{level}_shift.sv"),
                       *sources, *macros, cell_models(folder)]
    with open(os.path.join(folder, "compile.log"), "w") as log:
        if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"iverilog failed, see {log.name}")
    with open(os.path.join(folder, "simulate.log"), "w") as log:
        run = subprocess.run(["vvp", "-n", os.path.join(folder, "scan_shift.vvp"),
                              f"+lengths={os.path.join(folder, 'lengths.txt')}"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)

    # every chain must report, at its own length, with no error
    results = [RESULT.match(line) for line in run.stdout.splitlines() if line.startswith("chain ")]
    if run.returncode or None in results or [int(match.group(1)) for match in results] != list(range(len(lengths))):
        fail(f"the simulation did not report every chain, see {log.name}")
    passed = "SCAN PASS" in run.stdout.splitlines() and listed
    for match in results:
        chain, length, checked, errors, first = (int(value) for value in match.groups())
        if length != lengths[chain] or checked <= length:
            fail(f"chain {chain} was not shifted through, see {log.name}")
        if errors:
            passed = False
            print(f"FAIL chain {chain}: {errors} of {checked} bits wrong at scan_out[{chain}], "
                  f"the first after {first} shifts (length {length})")
    summary = f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all"
    print(f"{'PASS' if passed else 'FAIL'} scan shift, {level}: {summary}")
    sys.exit(0 if passed else 1)


main()
