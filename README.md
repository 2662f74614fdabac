# Roding-SpMV

Roding-SpMV is a four-lane FP64 sparse matrix-vector multiply engine for ASAP7 at 800 MHz. A 384-bit AXI4-Stream brings four nonzero records per beat, a 128-bit stream loads the dense vector into 1,024-entry windows, and a 128-bit stream returns one FP64 sum per matrix row with its row index. The engine has two levels: `spmv_lane`, a hardened partition placed four times, and `spmv_top`, with 29 SRAM macros in all. The specification is [doc/plan.rst](doc/plan.rst), and the ports and registers are in [doc/interface.rst](doc/interface.rst).

![spmv_top, routed](doc/images/spmv_top.png)

The routed top (216.00 x 432.00 um) of release 1.7, its final database after the three ECO rounds, with its signal and clock routing shown and the power nets hidden: the four lanes in one column with 11.88 um channels, the wires that cross the lanes on M7 (pink), the clock trunks through the channel between lanes 1 and 2, the input buffer's columns west of the lanes, the collector's result buffers and the row-length queue in the east strip, and the register port across the south margin. The picture is the flow's final routing image of the third ECO round (`build/top/reports/asap7/spmv_top/skew/final_routing.webp.png`, reduced as `make pictures` does).

Release 1.7 (layout and sign-off at commit ae8d603) is signed off. Its lane ended **SIGNOFF PASS** in a recorded run (28 checks) and in `signoff run --release` (29 checks, record 21 of 21); its top, laid out from `rtl/` in the same build and finished by three scripted ECO rounds, ended **SIGNOFF PASS** in a recorded run (29 checks: setup +5.6 ps at SS, hold +2.9 ps at FF, IR drop 1.480% and 1.609% against 1.7%), and every target script passes on both final layouts, flat timing, idle power and the scan flush of the new chains included (runs/release-1.7.rst). `signoff run --release` on the same top ended SIGNOFF PASS too (30 checks, record 22 of 22). Release 1.7 changes release 1.6 as follows, each change tested in the bench or the project's checks and seen to fail on release 1.6:

- `m_res_tvalid` and `s_vec_tready` are low from the assertion of `rst_n`, like `s_nz_tready` (doc/interface.rst, section Resets). Release 1.6 could transfer a result beat at the first `clk` edge in reset.
- The register port's `reg_clk` side takes the core reset only through one flop after its reset synchronizer, raises the request from a new LOAD state, and resets its handshake flops synchronously from the synchronized `reg_rst_n`, with `reg_ack` gated by it. So no `reg_clk` flop takes a signal that `rst_n` clears at once, and those flops and vecload's `tready_q` are on the scan chains. The top leaves 19 flops out of scan, its synchronizer stages and root-gate enables (`tests/cases/unscanned/spmv_top.txt`), against 56 in release 1.6. An access whose acknowledge has crossed may be acknowledged at the first `reg_clk` edge after `rst_n` is asserted and counts then as acknowledged before the reset.
- A lane swaps its window halves in the cycle in which the window-end marker issues when the next window is loaded, so a swap costs no cycle. The sustained workload's figure is a steady-state rate, counted from the 200th accepted beat once the input buffer is full: 4,000.0 nonzeros per 1,000 cycles on release 1.7's RTL against 3,986.9 on release 1.6's, which loses a cycle at each swap and misses the goal of 3,990 so measured.
- `ERROR.NONFINITE` is in `rtl/`, and both levels are built from `rtl/` in one run of the flow. Release 1.6's functional ECO (`eco/nonfinite/`, `flow/top/func.mk`, `flow/top/eco_func.tcl`, `flow/top/eco_patch.py`, `flow/top/eco_cells.tcl`) stays in the tree outside the build and CI, and runs as it stands at commit 9bba34e.
- The interface states the host queue's first rule over every beat queued ahead of a vector window, the collector's throughput condition, what an unwritten vector entry holds, that a held vector window leaves `STATUS.IDLE` set, and that a request still high at the release of `reg_rst_n` starts a new access.

![spmv_lane, routed](doc/images/spmv_lane.png)

The routed lane (140.94 x 93.96 um) of release 1.7, the flow's final image of its run from an empty build folder: the four window macros in two columns at the west, the partial buffer in the north-east corner, the logic between them and the M6 supply straps across the lane.

Release 1.6 (commit 9bba34e, runs/release-1.6.rst) was signed off before it, with `ERROR.NONFINITE` added to release 1.5 by a functional ECO on release 1.5's routed top (doc/flow_top.rst, section Functional ECO). DRC covers only the 10 um windows that the runs drew. On release 1.7 the lane's sign-off run and seeds 1 to 25 checked 113 of its 150, and the top's recorded sign-off run and seeds 1 to 4 checked 402 of the top's 968. On release 1.6 it was 36 of the lane's 150 per run, 116 with 29 more seeds on release 1.5's lane GDS and 101 with 8 seeds on release 1.6's, and 194 of the top's 968 per run and 448 with 6 more seeds on release 1.6's top, none with a judged marker (runs/drc-coverage.rst). To build release 1.6, check out 9bba34e and run `make signoff`; from an empty build folder it took 9 h 26 min of running. Release 1.5 (commit 11cf6dd, runs/release-1.5.rst) and release 1.4 (commit 2b7fdc6, runs/release-1.4.rst) were signed off before it. The records are in runs/, with their table in runs/runs.rst.

The sustained workload keeps the lanes near full load, so the top draws 336.8 mW against release 1.6's 269.9 mW, and the top's grid was strengthened: the first ECO round adds M9 straps beside each bump group and at the die's edges, and M7 straps over the lanes and memories between the signal wires (`flow/top/grid_eco.tcl`), which took the top's drop from 1.907% to 1.609% on VSS and from 1.811% to 1.480% on VDD. A third round (`flow/top/skew_eco.tcl`) swaps 40 clock leaf buffers a flavour slower, since the first round's routing had moved the earliest top sinks and left a flat `clk` sink skew of 102.3 ps at SS against 100 ps; it reads 96.2 ps after the round. One weakness is known and listed in the release record: `grid_eco.tcl` can extend a new M7 piece up to 0.71 um past the stretch it was cut to (one piece met a signal wire of the base's routing, which the first round's routing then went round). The top's `clk` timing models, as `make signoff` wrote them, gave a maximum insertion delay below their minimum at every corner, since `write_timing_model` left the lanes' own trees out of the maximum; the view writer now adds them (839.0 against 725.3 ps at SS, views written again at 81a2a0e, doc/integration.rst, section Clocks).

Open: DRC of the windows that no run drew; the fix of `grid_eco.tcl`'s piece ends, which routes the top again. signoff/pending and tb/pending are empty and removed.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | lane: setup +99.8 ps at SS, hold +6.5 ps at FF (both modes, SS, TT and FF); top: setup +5.6 ps at SS, hold +18.9, +17.0 and +2.9 ps at SS, TT and FF (both modes); flat: setup +5.6 ps at SS, hold +18.8, +14.1 and +2.9 ps at SS, TT and FF (both modes) | recorded lane sign-off at ccfddb0, recorded top sign-off and `make target-flat-timing` at ae8d603 (runs/release-1.7.rst) |
| Throughput, sustained workload | 3,990 nonzeros per 1,000 cycles | 4,000.0 in steady state from the 200th beat, and 4,000.0 on 262-beat windows (release 1.6's RTL: 3,986.9 and 3,985.1) | bench run `test=workload` in the recorded top sign-off at ae8d603 |
| Gather latency | at most 9 cycles | 9 on RTL and on the lane's final netlist | `tests/gather_latency/run.sh`, `make gather-latency-netlist`, 5a8b959 |
| Burst of 64 one-record rows and a 448-record row | 128 cycles | 128 | bench run `test=bursts` in the recorded top sign-off at ae8d603 |
| Lane size | about 26,000 cells | 26,239 synthesized | recorded lane sign-off at ccfddb0 |
| Top size | about 31,000 cells (plan) | 31,077 synthesized, 29,150 without buffers and ties, 54,684 placed | recorded top sign-off at ae8d603 |
| Coverage, lines and branches | 90% | lane 99.5% and 99.4%, top 99.6% and 99.4% | recorded sign-off runs of both levels (lane ccfddb0, top ae8d603) |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 27 of 30 and 19 of 20, top 29 of 30 and 18 of 20 | recorded sign-off runs of both levels (lane ccfddb0, top ae8d603) |
| Setup 35 ps, hold 8 ps uncertainty, 5% OCV | in every SDC | set | constraints/, read by both recorded sign-off runs |
| SLVT share | at most 32% | lane 24.8%, top 10.4%, chip 20.2% (routed) | `scripts/target_slvt.py` at ae8d603 |
| Clock-gated flops | at least 85% | lane 90.5%, top 96.5%, chip 98.7% (routed) | `scripts/target_clock_gating.py` at ae8d603 |
| Idle over full-load power | at most 15% | 3.5% at TT: 3.271 mW idle, 92.428 mW at full load (routed netlists, sign-off SPEF); 8.8% at SS: 6.965 over 78.948 mW (`make idle-power-ss` on the same dumps) | `scripts/target_idle_power.py` at ae8d603, `scripts/idle_power_corner.py` at dd555f5 on the same build |
| Skew in the core domain, flat | 100 ps | spread of `clk` arrival over every register and memory clock pin, flat: 96.2 ps at SS, 85.2 at TT, 78.0 at FF; top port-register skew 49.2, 49.2 and 49.1 ps at SS, TT and FF (limit 62.5), lane 29.2 ps | `make target-flat-timing` and the recorded sign-off runs (top ae8d603, lane ccfddb0) |
| Static IR drop, lane plus top | 2.5% per rail (0.8% + 1.7%) | VDD 0.587% + 1.480% = 2.066%, VSS 0.733% + 1.609% = 2.342% | `scripts/target_ir_drop.py` on the recorded sign-off runs (top ae8d603, lane ccfddb0) |
| Channels between lanes | at most 12 um | 11.88 um | `scripts/target_floorplan_top.py` at ae8d603 |
| No `fakeram_256x128` | none | none | `scripts/check_no_256x128.py` at ae8d603 |

The SRAM timing views are typical only, so every timing figure that rests on a macro is an estimate.

The locked size limits are 52,000 cells for the lane and 28,000 for the top. The lane's is twice the requirements' estimate of 26,000, and the top's lies below the plan's corrected 31,000 cells; the top's recorded sign-off run of release 1.7 counts 31,077 cells at synthesis (29,150 without buffers and ties, against a bar of 42,000) and judges its size goals met.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only its SIGNOFF PASS at both levels signs the design off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, the rumur model checker (Debian package `rumur`).

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the model's own tests, the gather-latency and four-state tests, the reset-cone check of the `reg_clk` flops and the list of flops left out of scan (`scripts/check_reset_cone.py`, `scripts/check_unscanned.py`), the lane's flow through global placement with its placement and floorplan checks, and `signoff run --early` on both levels. The lane's placement, the early checks and the top's synthesis run as one chain beside the function checks, and from a clean clone with an empty HOME CI took 19.9 minutes at d29d47e (24.4 minutes at 4eb5fc7 with every step in turn) and 21.0 minutes at 2e89609 beside two DRC runs on eight cores, 12 of 12 each time, the chain being the longer part (lane placement 694 s, top synthesis 354 s).

| Target | Does |
|---|---|
| `make lane-synth`, `lane-floorplan`, `lane-place` | the lane's flow, stage by stage, each from the last saved database |
| `make lane-cts`, `lane-route`, `lane-final`, `lane-views`, `lane-signoff` | the lane to GDS, its hand-off views and its sign-off run |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-eco`, `top-skew` | the top's flow against the lane's views and its three scripted ECO rounds (the first adds the grid straps of `flow/top/grid_eco.tcl`, the third swaps clock leaf flavours for the flat skew), whose result is the final top |
| `make top-views`, `top-signoff` | the final top's hand-off views and its sign-off run |
| `make top-power-sources` | the bump points of the top's power grid into its sign-off configuration |
| `make handoff` | both levels' GDS, LEF, Liberty, netlist, SPEF and SDC with a checksum manifest in `build/handoff` |
| `make gather-latency-netlist`, `idle-clocked`, `idle-power-ss` | the gather latency on the lane's final netlist, what stays clocked in idle, and the power ratio at SS |
| `make pictures` | the layout pictures in `doc/images` from the flow's final images |
| `make targets` | the project's own target scripts on both final layouts |
| `make signoff` | every level from a clean checkout to GDS, the top's three ECO rounds, both sign-off runs, then the target scripts |
| `make test` | model tests, gather latency, four-state reset check |
| `make model` | the two Murphi models of the window handover |
| `make ci` | the CI checks |

A stage reruns when the content of its inputs changes. `build/` holds every result and is never committed.

## Repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `lane/`, `top/` |
| `eco/` | RTL patches of functional ECOs, outside the build: `nonfinite/rtl.patch`, release 1.6's change to `rtl/top`, which `rtl/` holds from release 1.7 |
| `tb/`, `tests/` | the top-level bench, own macro models, project tests and generated cases |
| `model/` | the bit-exact Python reference model and the case generator |
| `murphi/` | the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and Tcl hooks for floorplan, pins, power grid, scan and placement |
| `designs/`, `signoff/` | sign-off configurations, with the locked limits |
| `doc/` | plan, interface, design review, protocol models, verification, lane and top flows, targets, integration, gather latency and idle power |
| `runs/` | the table of runs and their records |
| `scripts/` | CI, target checks, the model runner and report probes (`scripts/probes/`) |
