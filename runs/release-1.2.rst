Release 1.2
===========

Release 1.2 is commit f4c51f4. It differs from release 1.1 in the ECO's second round, which repeats its hold swaps until none changes and then moves clock cells for the endpoints still under the margin (*Top ECO*, section Second round: repeated swaps and clock steps), and in the flat timing script, which takes the port budgets from the top's own registers. Every other stage has the inputs of release 1.1.

How the run went
----------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clone of f4c51f4 with ``build/`` linked to an empty folder, on eight threads for the top and four for the lane, from 18:58 to 22:50 UTC. The lane's sign-off ran beside the top's flow. The top's sign-off ended SIGNOFF FAIL, so ``make signoff`` stopped before the target scripts, which then ran with ``make -k targets`` in the same clone (22:51 to 23:40).

The top's run failed only on two pending rows under which nothing failed any more (``fail pending/*: nothing fails under the pending row spmv_top:slack: remove the row``, and the same for ``spmv_top:record``). Both rows were removed, and the run's 19 recorded figures committed, at f3a7c34. ``signoff run signoff/spmv_top.toml`` at f3a7c34 then ran on the same build folder into a folder of its own (``build/signoff/spmv_top_recheck``), as the target scripts were reading the first run's parasitics.

Verdicts
--------

==========================================  =============================================================
Run                                         Verdict
==========================================  =============================================================
lane, ``make lane-signoff`` (recorded)      SIGNOFF PASS, 27 checks passed
top, ``make top-signoff`` (recorded)        SIGNOFF FAIL, 27 checks passed; failed: slack, record, each
                                            only on its pending row
top, ``signoff run`` at f3a7c34             SIGNOFF PASS, 29 checks passed
==========================================  =============================================================

The recheck read the same figures as the recorded run and compared them with the rows committed from it. In every run the lock check had no lock to compare in the clone, and frozen, antenna, rebuilt and faults had nothing to judge. The lane's figures equal those of release 1.1 but for the power, 48.999 mW against 48.991.

The top's items, from the recorded run:

- slack: setup +6.1 ps at SS (``u_collect/sum_share[182]`` to ``u_collect/u_csum/c1_distance[18]``), +186.9 ps at TT and +282.4 ps at FF in func; hold +15.2, +12.7 and +5.4 ps at SS, TT and FF in both modes, the worst ``u_vecload/swapped_seen[1]`` to ``u_gate_ctrl/ready_seen[3]/SI`` at FF. Release 1.1 missed hold at FF by 5.9 ps on 2 endpoints;
- clocks: port skew 49.1, 51.6 and 60.3 ps at SS, TT and FF against 62.5, 0 of 651 port registers over; clock slew 49.1 ps at TT against 60;
- electrical: no pin over the 320 ps slew limit at any corner, worst 290 ps at SS;
- IR drop 1.458% on VDD and 1.577% on VSS against 1.7%; 29,344 cells without buffers and ties (28,000 planned); power 267.8 mW at TT with the lanes' own runs; DRC (258 rules), LVS, equivalence, crossings, bench, coverage and mutants pass.

Figures
-------

``make -k targets`` in the same clone:

=====================================  ==================================================================  ========
Script                                 Figure                                                              Verdict
=====================================  ==================================================================  ========
``scripts/flat_timing.tcl``            setup +6.1 ps at SS in func, met at every corner in both modes;     FAIL
                                       hold +15.2, +12.7 and +0.7 ps at SS, TT and FF; clk sink skew
                                       478.5, 406.0 and 364.8 ps against 100
``scripts/check_no_256x128.py``        no ``fakeram_256x128`` in either netlist or database                PASS
``scripts/target_slvt.py``             lane 23.3%, top 11.2%, chip 19.6% SLVT (limit 32%)                  PASS
``scripts/target_clock_gating.py``     lane 90.5%, top 96.9%, chip 98.8% of flops gated (limit 85%)        PASS
``scripts/target_floorplan_top.py``    die 216.000 x 432.000 um, channels 11.880 um, 858 pins on edges     PASS
``scripts/target_ir_drop.py``          VDD 0.406% + 1.458% = 1.863%, VSS 0.605% + 1.577% = 2.182%          PASS
``scan_shift.py``, lane                8 chains of 394 to 395 flops, 3,154 in all                          PASS
``scan_shift.py``, top                 40 chains of 39 to 1,065 flops, 20,106 in all                       PASS
``target_idle_power.py``               2.740 mW idle over 81.989 mW at full load, 3.3% at TT               PASS
=====================================  ==================================================================  ========

Flat timing now meets setup and hold in both modes at every corner, with the port budgets of the top's own registers. It fails on the clock sink skew alone, which is that of release 1.1 (*Clock sink skew across the hierarchy*).

Run times
---------

=====================================================  =========================
Step                                                   Time
=====================================================  =========================
lane, synthesis to views (four threads)                58 minutes
top, synthesis to placement                            5 minutes
top, clock tree                                        5 minutes
top, global and detailed routing (eight threads)       49 minutes, detailed 35
top, both ECO rounds                                   56 minutes
top, ``signoff run`` (four cores)                      55 minutes
target scripts                                         49 minutes
=====================================================  =========================
