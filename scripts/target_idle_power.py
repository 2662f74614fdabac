#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

LIMIT_PCT = 15.0
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOURS = ("R", "L", "SL")
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
LIBERTY = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
           ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]
MEMORIES = ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x32"]
FIGURES = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]

# The kit's flop models are tables that Verilator evaluates apart from the
# clock tree, so a flop behind buffers or a gate takes its neighbour's new
# value. These models write their state at the edge instead.
SEQUENTIAL = {
    "DFFHQN": "module {name} (QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
              "  always @(posedge CLK) QN <= ~D;\nendmodule\n",
    "SDFH": "module {name} (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
            "  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n",
    "DFFASRHQN": "module {name} (QN, D, RESETN, SETN, CLK);\n  output reg QN;\n  input D, RESETN, SETN, CLK;\n"
                 "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                 "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;\nendmodule\n",
    "ICG": "module {name} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
           "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n",
}
SEQUENTIAL_NAME = re.compile(r"\b((DFFHQN|SDFH|DFFASRHQN|ICG)x\w+?_ASAP7_75t_(?:R|L|SL))\b")
OTHER_SEQUENTIAL = re.compile(r"\b((?:DFF|SDF|ASYNC|DHL|DLL|ICG)\w*_ASAP7_75t_(?:R|L|SL))\b")

HARNESS = """`timescale 1ns/1ps
module power_tb;
  spmv_tb bench ();
  real from_ns;
  real to_ns;
  string dump;
  initial begin
    if ($value$plusargs("dump=%s", dump) && $value$plusargs("from_ns=%f", from_ns)
        && $value$plusargs("to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(dump);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $finish;
    end
  end
endmodule
"""

POWER = """suppress_msg 1212
source {project}/scripts/parasitics.tcl
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {lane}
read_verilog {top}
if {{![link_design spmv_top]}} {{ exit 1 }}
{parasitics}
report_parasitic_annotation
set ::clock_tree_built 1
cd {project}
source constraints/spmv_top.func.sdc
read_vcd -scope power_tb/bench/dut {vcd}
report_activity_annotation
report_power -digits 6
"""


def fail(message):
    sys.exit(f"target_idle_power: {message}")


def run(command, log, **options):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, **options)
        stream.write(result.stdout)
    if result.returncode:
        errors = [line for line in result.stdout.splitlines() if re.match(r"%?Error", line)]
        fail(f"{os.path.basename(command[0])} failed{': ' + errors[0] if errors else ''} (see {log})")
    return result.stdout


def netlist(path, folder):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    if not path.endswith(".odb"):
        return os.path.abspath(path)
    written = os.path.join(folder, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_"
                           + os.path.basename(path)[:-4] + ".v")
    script = os.path.join(folder, "write_verilog.tcl")
    with open(script, "w") as stream:
        stream.write("read_db $::env(POWER_DATABASE)\nwrite_verilog $::env(POWER_NETLIST)\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], written + ".log",
        env=dict(os.environ, POWER_DATABASE=path, POWER_NETLIST=written))
    return written


# the kit's combinational models in every flavour, and the flops and clock gates that the netlists use
def cell_models(netlists, folder):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    text = []
    for name in KIT_MODELS:
        try:
            with open(os.path.join(kit, name)) as stream:
                model = stream.read()
        except OSError as error:
            fail(f"cannot read the kit's cell models ({error})")
        text += [model.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for flavour in FLAVOURS]
    used = set()
    for path in netlists:
        with open(path) as stream:
            words = stream.read()
        used |= set(OTHER_SEQUENTIAL.findall(words))
    for name in sorted(used):
        match = SEQUENTIAL_NAME.fullmatch(name)
        if not match:
            fail(f"no model for the sequential cell {name}")
        text.append(SEQUENTIAL[match.group(2)].format(name=name))
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as stream:
        stream.write("\n".join(text))
    return path


# the bench's last line, ahead of Verilator's own report, must be BENCH PASS
def figures(output):
    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        fail("the workload did not end with BENCH PASS on the netlists")
    found = dict(re.findall(r"^FIGURE (\w+) ([-0-9.]+)$", output, re.M))
    missing = [name for name in FIGURES if name not in found]
    if missing:
        fail(f"the workload printed no {', '.join(missing)}")
    return {name: float(found[name]) for name in FIGURES}


def power(window, vcd, arguments, lane, top, folder):
    nldm = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    libs = [os.path.join(nldm, f"asap7sc7p5t_{part}_{flavour}VT_TT_nldm_{date}")
            for flavour in ("R", "L", "SL") for part, date in LIBERTY]
    libs += [os.path.join(arguments.kit, f"{memory}.lib") for memory in MEMORIES]
    parasitics = ""
    if arguments.top_spef:
        copies = os.path.abspath(folder)
        parasitics = "\n".join(
            [f"read_signoff_spef {os.path.abspath(arguments.lane_spef)} {copies} -path u_lane{k}" for k in range(4)]
            + [f"read_signoff_spef {os.path.abspath(arguments.top_spef)} {copies}",
               f"puts \"unannotated drivers with loads: [loaded_unannotated {copies}/unannotated_{window}.rpt]\""])
    script = os.path.join(folder, f"power_{window}.tcl")
    with open(script, "w") as stream:
        stream.write(POWER.format(libs=" ".join(libs), lane=lane, top=top, parasitics=parasitics,
                                  project=PROJECT, vcd=vcd))
    output = run(["sta", "-no_init", "-exit", script], os.path.join(folder, f"power_{window}.log"))

    # standard cells only: the total less the macros and pads
    rows = dict(re.findall(r"^(Total|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)", output, re.M))
    annotated = re.search(r"^vcd\s+(\d+)$", output, re.M)
    missed = re.search(r"^unannotated\s+(\d+)$", output, re.M)
    if set(rows) != {"Total", "Macro", "Pad"} or not annotated or not missed:
        fail(f"no power report in {folder}/power_{window}.log")

    unannotated = re.search(r"^unannotated drivers with loads: (\d+)$", output, re.M)
    if arguments.top_spef and (not unannotated or int(unannotated.group(1))):
        fail(f"the SPEF files leave drivers without parasitics, see {folder}/power_{window}.log")

    # a dump that names few of the netlist's pins would leave the timer's guesses
    annotated, missed = int(annotated.group(1)), int(missed.group(1))
    if annotated < 0.95 * (annotated + missed):
        fail(f"the {window} dump gives the activity of {annotated} pins only, {missed} have none")
    return 1e3 * (float(rows["Total"]) - float(rows["Macro"]) - float(rows["Pad"])), annotated, missed


def main():
    parser = argparse.ArgumentParser(description="standard-cell power idle and at full load, from the workload on the netlists")
    parser.add_argument("--lane", required=True, help="lane netlist (.v) or database (.odb)")
    parser.add_argument("--top", required=True, help="top netlist (.v) or database (.odb)")
    parser.add_argument("--lane-spef", help="lane parasitics at the typical corner")
    parser.add_argument("--top-spef", help="top parasitics at the typical corner")
    parser.add_argument("--kit", default=os.path.join(PROJECT, "build", "kit"), help="run-time macro set")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "targets", "idle_power"), help="work folder")
    arguments = parser.parse_args()
    if bool(arguments.lane_spef) != bool(arguments.top_spef):
        parser.error("--lane-spef and --top-spef go together")
    missing = [tool for tool in ("verilator", "sta", "openroad") if not shutil.which(tool)]
    if missing:
        fail(f"{', '.join(missing)} not on the path")
    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)

    # the bench on the netlists, with a harness that dumps one window
    lane, top = netlist(arguments.lane, folder), netlist(arguments.top, folder)
    harness = os.path.join(folder, "power_tb.sv")
    with open(harness, "w") as stream:
        stream.write(HARNESS)
    macros = [os.path.join(PROJECT, "tb", "macros", f"{memory}.v") for memory in MEMORIES]
    run(["verilator", "--binary", "--timing", "--trace", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "power_tb", "-Mdir", os.path.join(folder, "obj"),
         harness, os.path.join(PROJECT, "tb", "spmv_tb.sv"), lane, top, *macros, cell_models([lane, top], folder)],
        os.path.join(folder, "verilate.log"))
    simulation = os.path.join(folder, "obj", "Vpower_tb")
    found = figures(run([simulation, "+test=workload"], os.path.join(folder, "workload.log"), cwd=PROJECT))

    # one run for each window, since the dump starts and stops with it
    results = {}
    for window in ("load", "idle"):
        vcd = os.path.join(folder, f"{window}.vcd")
        begin, end = found[f"{window}_start_ns"], found[f"{window}_end_ns"]
        if not 0 <= begin < end:
            fail(f"the {window} window runs from {begin} to {end} ns")
        dump = os.path.join(folder, f"{window}.all.vcd")
        run([simulation, "+test=workload", f"+dump={dump}", f"+from_ns={begin}", f"+to_ns={end}"],
            os.path.join(folder, f"{window}.log"), cwd=PROJECT)
        # The harness's and the bench's real variables are dumped too, and
        # OpenSTA's read_vcd stops on a real value that is not a whole number
        # ('stoll'), so their value changes are taken out.
        with open(vcd, "w") as stream:
            if subprocess.run(["grep", "-v", "^r", dump], stdout=stream).returncode > 1:
                fail(f"cannot filter {dump}")
        os.remove(dump)
        milliwatts, annotated, missed = power(window, vcd, arguments, lane, top, folder)
        results[window] = milliwatts
        print(f"{window}: {begin:.1f} to {end:.1f} ns, standard cells {milliwatts:.3f} mW, "
              f"activity of {annotated} pins from the dump, {missed} without")

    if results["load"] <= 0:
        fail("the standard cells draw no power at full load")
    ratio = 100.0 * results["idle"] / results["load"]
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"{verdict} idle to full-load power: {results['idle']:.3f} mW / {results['load']:.3f} mW = {ratio:.1f}% "
          f"(limit {LIMIT_PCT:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


main()
