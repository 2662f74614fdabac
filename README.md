# Roding-SpMV

Roding-SpMV is a four-lane FP64 sparse matrix-vector multiply engine for ASAP7 at 800 MHz. A 384-bit AXI4-Stream brings four nonzero records per beat, a 128-bit stream loads the dense vector into 1,024-entry windows, and a 128-bit stream returns one FP64 sum per matrix row with its row index. The engine has two levels: `spmv_lane`, a hardened partition placed four times, and `spmv_top`, with 29 SRAM macros in all. The specification is [doc/plan.rst](doc/plan.rst), and the ports and registers are in [doc/interface.rst](doc/interface.rst).

![spmv_top, routed](doc/images/spmv_top.png)

The routed top (216.00 x 432.00 um) of release 1.6 (commit 9bba34e), with its signal and clock routing shown and the power nets hidden: the four lanes in one column with 11.88 um channels, the wires that cross the lanes on M7 (pink), the clock trunks through the channel between lanes 1 and 2, the input buffer's columns west of the lanes, the collector's result buffers and the row-length queue in the east strip, and the register port across the south margin. The picture is the flow's final routing image of release 1.6's run from an empty build folder (`make pictures`).

Release 1.6 (commit 9bba34e, runs/release-1.6.rst) is the signed-off design. It adds `ERROR` bit 3, `NONFINITE`, a sticky flag of row results that are infinite or NaN (doc/interface.rst), to release 1.5 by a functional ECO on release 1.5's routed top: `rtl/` stays release 1.5's, the change is `eco/nonfinite/rtl.patch`, and `make top-eco-func` adds the patch computed from the two synthesised netlists to release 1.5's final top, keeping every placed cell (doc/flow_top.rst, section Functional ECO; runs/top-eco-func.rst). The patch is one scan flop, 11 gates and 5 repeaters; two dead cells were removed, one driver was resized, no start cell moved, and 112 nets have new wires. Its run of `make signoff SIGNOFF_ARGS=--record` from an empty build folder, in a clean clone of 9bba34e, ran from 23:01 on 26 December to 04:50 on 27 December, was stopped in the functional ECO, and was continued in the same clone and folder from 05:30 to 09:07 (runs/release-1.6.rst). It ends **SIGNOFF PASS** at `spmv_lane` (28 checks) and at `spmv_top` (30 checks, `frozen` and `equiv` among them), and every project script passes on it, flat timing and the scan flush of the new chain lengths included. `signoff run --release` ends SIGNOFF PASS at the lane (29 checks) and at the top (31 checks), its record check finding every figure within 2% of runs/signoff.csv. The top's sign-off reads setup +4.4 ps at SS, hold +5.0 ps at FF, port skew 19.1, 25.5 and 31.2 ps at SS, TT and FF against 62.5, no slew over the limit and IR drop 1.470% and 1.580% against 1.7%. Flat timing meets setup and hold at every corner in both modes and reads a clock sink skew of 87.1, 80.6 and 78.9 ps at SS, TT and FF against 100 ps. DRC covers only the 10 um windows that the runs drew: 36 of the lane's 150 per run, 116 with 29 more seeds on release 1.5's lane GDS, and 101 with 8 seeds on release 1.6's, which gave the same windows and markers seed for seed (runs/drc-coverage.rst), and 194 of the top's 968 per run and 448 with 6 more seeds on release 1.6's top, none of them with a judged marker. The start database of the ECO, release 1.5's final top after its two ECO rounds, was rebuilt in that run from committed files and equals a build of release 1.5's commit 11cf6dd byte for byte. To build release 1.6, run `make signoff` on 9bba34e or any later commit; from an empty build folder it took 9 h 26 min of running on the machine of its run. One weakness of the hand-off views is known: the top's `clk` timing models at TT and FF give a maximum clock tree path below their minimum, for a cause not found, so the chip reads the sign-off mean arrival and the flat spread instead (doc/integration.rst, section Clocks). The one known deviation is the pair of locked size limits that misstate the requirements (below), which the design passes; signoff/pending and tb/pending hold failing items and are empty and removed.

Closed in release 1.6, all in its run at 9bba34e: every sign-off check at both levels, `frozen` and `equiv` included, `signoff run --release` at both levels, flat timing and skew across the hierarchy, the scan flush, IR, idle power and every target below, and the byte comparison of the ECO's start database with a build of 11cf6dd. Open, none of them failing: DRC of the windows that no run drew (34 of the lane's 150 and 520 of the top's 968; top seeds 7 to 29 not run), the cause of the top's TT and FF `clk` timing models giving a maximum below their minimum, and the patch's paths at TT, which were read only at SS and FF (runs/top-eco-func.rst).

Release 1.5 (commit 11cf6dd, runs/release-1.5.rst), the design before the functional ECO, ended SIGNOFF PASS at both levels (27 and 28 checks) in two runs of `make signoff`, one from an empty folder. To build it, check out 11cf6dd and run `make signoff`; on release 1.6's commits `make top-eco` builds the same final top, the start of the functional ECO. Release 1.4 (commit 2b7fdc6, runs/release-1.4.rst), built from an empty folder, signed off both levels before the clock trunks kept their double-spacing rule through routing. The records are in runs/, with their table in runs/runs.rst.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | lane: setup +157.5 ps at SS, hold +0.7 ps at FF (both modes, SS, TT and FF); top: setup +4.4 ps at SS, hold +14.3, +12.4 and +5.0 ps at SS, TT and FF (both modes); flat: setup +4.4 ps at SS, hold +14.3, +12.4 and +0.7 ps at SS, TT and FF (both modes) | lane and top sign-off runs and `make target-flat-timing` of release 1.6, 9bba34e |
| Throughput, sustained workload | 3,990 nonzeros per 1,000 cycles | 4,000 | bench run `test=workload` in the top's sign-off run of release 1.6, 9bba34e |
| Gather latency | at most 9 cycles | 9 on RTL and on the lane's final netlist | `tests/gather_latency/run.sh`, `make gather-latency-netlist`, 5a8b959 |
| Burst of 64 one-record rows and a 448-record row | 128 cycles | 128 | bench run `test=bursts` in the top's sign-off run of release 1.6, 9bba34e |
| Lane size | about 26,000 cells | 26,309 synthesized, 24,387 routed without buffers and ties | lane sign-off run, 5bdacae |
| Top size | about 31,000 cells (plan) | 30,973 synthesized from release 1.6's RTL, 52,379 placed after the functional ECO (release 1.5: 31,273 and 52,364) | top sign-off run of release 1.6, 9bba34e |
| Coverage, lines and branches | 90% | lane 99.5% and 99.4%, top 99.2% and 99.2% | lane and top sign-off runs of release 1.6, 9bba34e |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 27 of 30 and 19 of 20, top 29 of 30 and 17 of 20 | lane and top sign-off runs of release 1.6, 9bba34e |
| Setup 35 ps, hold 8 ps uncertainty, 5% OCV | in every SDC | set | constraints/, read by both sign-off runs of release 1.6 |
| SLVT share | at most 32% | lane 23.3%, top 11.1%, chip 19.5% (routed) | `scripts/target_slvt.py`, release 1.6, 9bba34e |
| Clock-gated flops | at least 85% | lane 90.5%, top 96.9%, chip 98.8% (routed) | `scripts/target_clock_gating.py`, release 1.6, 9bba34e |
| Idle over full-load power | at most 15% | 3.6% at TT: 3.137 mW idle, 86.695 mW at full load (routed netlists, sign-off SPEF); 8.8% at SS (6.533 over 73.909 mW, `make idle-power-ss`) | `scripts/target_idle_power.py`, release 1.6, 9bba34e |
| Skew in the core domain, flat | 100 ps | spread of `clk` arrival over every register and memory clock pin, flat: 87.1 ps at SS, 80.6 at TT, 78.9 at FF; top port-register skew 19.1, 25.5 and 31.2 ps at SS, TT and FF in func and up to 35.7 ps in shift (limit 62.5), lane 30.9 ps | `make target-flat-timing` and the sign-off runs of release 1.6, 9bba34e |
| Static IR drop, lane plus top | 2.5% per rail (0.8% + 1.7%) | VDD 0.406% + 1.470% = 1.875%, VSS 0.605% + 1.580% = 2.185% | `scripts/target_ir_drop.py` on the sign-off runs of release 1.6, 9bba34e |
| Channels between lanes | at most 12 um | 11.88 um | `scripts/target_floorplan_top.py`, release 1.6, 9bba34e |
| No `fakeram_256x128` | none | none | `scripts/check_no_256x128.py`, release 1.6, 9bba34e |

The SRAM timing views are typical only, so every timing figure that rests on a macro is an estimate.

The locked size limits are 52,000 cells for the lane and 28,000 for the top. The lane's is twice the requirements' estimate of 26,000, and the top's lies below the plan's corrected 31,000 cells; the top's sign-off run of release 1.6 counts 30,973 cells at synthesis (29,094 without buffers and ties, against a bar of 42,000) and judges its size goals met.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only its SIGNOFF PASS at both levels signs the design off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, the rumur model checker (Debian package `rumur`).

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the model's own tests, the gather-latency and four-state tests, the lane's flow through global placement with its placement and floorplan checks, and `signoff run --early` on both levels.

| Target | Does |
|---|---|
| `make lane-synth`, `lane-floorplan`, `lane-place` | the lane's flow, stage by stage, each from the last saved database |
| `make lane-cts`, `lane-route`, `lane-final`, `lane-views`, `lane-signoff` | the lane to GDS, its hand-off views and its sign-off run |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-eco` | the top's flow against the lane's views from `rtl/` (release 1.5's RTL) and its two ECO rounds: release 1.5's final top, the start of the functional ECO |
| `make eco-rtl`, `top-func-synth`, `top-eco-func` | release 1.6's RTL (`eco/nonfinite/rtl.patch` on a copy of `rtl/` in `build/eco/rtl`), its synthesis, and the functional ECO on release 1.5's routed top (doc/flow_top.rst, section Functional ECO) |
| `make top-views`, `top-signoff` | the final top's hand-off views and its sign-off run |
| `make top-power-sources` | the bump points of the top's power grid into its sign-off configuration |
| `make handoff` | both levels' GDS, LEF, Liberty, netlist, SPEF and SDC with a checksum manifest in `build/handoff` |
| `make gather-latency-netlist`, `idle-clocked`, `idle-power-ss` | the gather latency on the lane's final netlist, what stays clocked in idle, and the power ratio at SS |
| `make pictures` | the layout pictures in `doc/images` from the flow's final images |
| `make targets` | the project's own target scripts on both final layouts |
| `make signoff` | every level from a clean checkout to GDS, the top's two ECO rounds and the functional ECO, both sign-off runs, then the target scripts |
| `make test` | model tests, gather latency, four-state reset check |
| `make model` | the two Murphi models of the window handover |
| `make ci` | the CI checks |

A stage reruns when the content of its inputs changes. `build/` holds every result and is never committed.

## Repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `lane/`, `top/` |
| `eco/` | RTL patches of functional ECOs: `nonfinite/rtl.patch`, release 1.6's change to `rtl/top` |
| `tb/`, `tests/` | the top-level bench, own macro models, project tests and generated cases |
| `model/` | the bit-exact Python reference model and the case generator |
| `murphi/` | the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and Tcl hooks for floorplan, pins, power grid, scan and placement |
| `designs/`, `signoff/` | sign-off configurations, with the locked limits |
| `doc/` | plan, interface, design review, protocol models, verification, lane and top flows, targets, integration, gather latency and idle power |
| `runs/` | the table of runs and their records |
| `scripts/` | CI, target checks, the model runner and report probes (`scripts/probes/`) |
