Release 1.1
===========

Release 1.1 is commit c53b1df. It changes the top from global routing on: the global router takes M7 over the lanes (*Routing over the lanes*), the ECO levels the port registers and puts repeaters on long slow nets, the shift-mode constraints time chain 7's scan ports against ``reg_clk``, and the first ECO round aims 15 ps over hold. The lane, and the top's stages up to the clock tree, have the same inputs as in release 1.0.

How the run went
----------------

The run used a clone of main in ``/var/cache`` with ``build/`` linked to a copy of release 1.0's build folder, so that the stages whose inputs' content had not changed were found current: the lane's from synthesis to its views, and the top's from synthesis to the clock tree. It did not begin from an empty build folder, which a release should; no input of those stages changed between d902eda and c53b1df.

- ``make top-final`` at 5e9ce17 routed the top globally over the lanes, and its detailed routing stalled at 22 faults on the lanes' west edges (*Routing over the lanes*). It was stopped, and the edge columns were closed at 2360286.
- ``make signoff`` at 2360286 built the top from global routing to GDS (global routing 16 minutes, detailed routing 38, no violation left) and ran the lane's sign-off (SIGNOFF PASS). Its first ECO round read one pin at 456 ps of slew after the stronger drivers, a net routed round lane 1, and was stopped to add the repeaters (1912e6a).
- ``make signoff`` at 1912e6a was stopped a minute in: its two makes had reached the lane's synthesis stamp at once, and the stamp, rewritten with the same content, had started the lane's synthesis. The stamps were fixed at c53b1df and the lane's files that the minute had touched were restored from release 1.0's build folder, with the same content.
- At c53b1df the steps of ``make signoff`` ran by hand in its order, so that the top's ECO did not wait the 11 minutes of the lane's sign-off: ``make lane-signoff`` beside ``make top-eco``, then ``make top-views`` and ``make top-signoff``. The target scripts ran by hand, each once its inputs existed, with the commands of ``make targets``.

Verdicts
--------

==================================  ============================================================
Run                                 Verdict
==================================  ============================================================
lane, ``make lane-signoff``         SIGNOFF PASS, 29 checks passed
top, ``make top-signoff``           SIGNOFF FAIL, 26 checks passed; failed: clocks, electrical;
                                    open: slack, record
==================================  ============================================================

Clocks and electrical failed only on their pending rows: every measured item passed, and each check asked for its row to be removed (``fail pending/*: nothing fails under the pending row spmv_top:clocks: remove the row``). The rows were removed at 996122d, and ``signoff run signoff/spmv_top.toml --only slack,clocks,electrical`` on the same build at that commit read clocks PASS (16 of 16 items) and electrical PASS (13 of 13), with slack OPEN on the same two hold misses (SIGNOFF PARTIAL, as any run of some groups is). ``signoff run --release`` was not run on release 1.1.

The top's items, from its report:

- clocks: port skew 49.0, 51.4 and 60.1 ps at SS, TT and FF against 62.5 ps, 0 of 651 port registers over (in release 1.0: 200.3, 139.9 and 106.3 ps, 318, 36 and 1 over); clock slew 49.1 ps at TT against 60 (271.9 ps in release 1.0);
- electrical: no pin over the 320 ps slew limit at any corner, worst 290 ps at SS on ``u_vecload/lane_copy[3].data_q[89]/D`` (8 pins up to 497 ps in release 1.0);
- slack: setup +6.1 ps at SS in func and met at every corner in both modes; hold +15.2 and +11.8 ps at SS and TT, and -5.9 ps at FF in both modes on 2 endpoints, ``u_vecload/swapped_seen[2]`` to ``u_vecload/tready_q`` the worst, 7.1 ps in all. Shift mode's output hold on ``scan_out[7]`` (-42.7 ps in release 1.0) is met, with chain 7's ports timed against ``reg_clk``;
- record: no row for the top in runs/signoff.csv.

DRC (258 rules), LVS, equivalence, crossings, IR (top drop 1.458% on VDD and 1.577% on VSS), power, bench, coverage and mutants pass. The top has 51,744 placed cells. ``make handoff`` wrote the 24 views and the manifest from this build.

Figures
-------

The project's own scripts, run by hand with the commands of ``make targets`` once their inputs existed:

=====================================  ==================================================================  ========
Script                                 Figure                                                              Verdict
=====================================  ==================================================================  ========
``scripts/flat_timing.tcl``            setup -7.2 ps at SS in func, met in shift; hold +15.2, +11.8 and    FAIL
                                       -5.9 ps at SS, TT and FF in both modes; clk sink skew 478.5,
                                       406.0 and 364.8 ps against 100
``scripts/check_no_256x128.py``        no ``fakeram_256x128`` in either netlist or database                PASS
``scripts/target_slvt.py``             lane 23.3%, top 11.2%, chip 19.6% SLVT (limit 32%)                  PASS
``scripts/target_clock_gating.py``     lane 90.5%, top 96.9%, chip 98.8% of flops gated (limit 85%)        PASS
``scripts/target_floorplan_top.py``    die 216.000 x 432.000 um, channels 11.880 um, 858 pins on edges     PASS
``scripts/target_ir_drop.py``          VDD 0.406% + 1.458% = 1.863%, VSS 0.605% + 1.577% = 2.182%          PASS
``scan_shift.py``, lane                8 chains of 394 to 395 flops, 3,154 in all                          PASS
``scan_shift.py``, top                 40 chains of 39 to 1,065 flops, 20,106 in all                       PASS
``target_idle_power.py``               2.736 mW idle over 81.972 mW at full load, 3.3% at TT               PASS
=====================================  ==================================================================  ========

Flat timing's setup miss is ``m_res_tready`` into the enable of the collector output's clock gate ``u_collect/u_output/_1371_``: flat, the port delays count from the mean of every flop, the lanes' included (723.8 ps at SS), while the gate takes its clock at 435.9 ps; the top's own run, whose mean holds the top's flops only, reads +187 ps on that path at TT. Its hold miss is the top's own. The sink skew fell from 517.9 ps at SS in release 1.0 and stays far over the target (*Flat timing* in signoff/pending).

Run times
---------

=====================================================  =========================
Step                                                   Time
=====================================================  =========================
top, global routing (eight threads)                    16 minutes
top, detailed routing (eight threads)                  38 minutes, no violation left
top, first ECO round                                   61 minutes
top, second ECO round and its reports                  7 minutes
lane, ``signoff run`` (four cores, beside the ECO)     about 12 minutes
top, ``signoff run`` (four cores)                      about 50 minutes
flat timing                                            about 20 minutes
=====================================================  =========================
