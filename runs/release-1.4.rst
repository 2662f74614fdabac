Release 1.4
===========

Release 1.4 is commit 2b7fdc6. It differs from release 1.3 in two places of the top's flow: the memories' long clock nets get repeaters at the tree stage, and the ECO's sink levelling judges every group once with a 15 ps margin (*Clock sink skew across the hierarchy*, section The memory clock pin's long wire). The RTL, the constraints and every lane input are those of release 1.3.

How the run went
----------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clone of main with ``build/`` linked to an empty folder, on eight threads for the top and four for the lane, from 02:32 to 07:13 UTC, and ended with exit status 0. The clone was made at a6947be. At 03:35, while the top's synthesis ran and before any stage that reads a changed file, the clone was fast-forwarded to 2b7fdc6, which changes only ``flow/top/cts_post.tcl``, ``flow/top/port_level.tcl`` and ``doc/flow_top.rst``. The lane, its views and its sign-off therefore come from files that are the same in both commits, and every stage from the top's clock tree on from 2b7fdc6. Each stage is redone when its inputs' content changes, so the build folder holds what a run of 2b7fdc6 from an empty folder makes.

==========================================  ==============  ========
Step                                        UTC             Minutes
==========================================  ==============  ========
lane, synthesis to views                    02:32 to 03:34  62
lane, sign-off, beside the top's flow       03:34 to 03:46  12
top, synthesis to placement                 03:34 to 03:40  6
top, clock tree                             03:40 to 03:46  6
top, global routing                         03:46 to 03:59  13
top, detailed routing and final             03:59 to 04:40  41
top, ECO, both rounds                       04:40 to 05:37  57
top, views                                  05:37 to 05:38  1
top, sign-off (four cores)                  05:39 to 06:27  48
target scripts                              06:27 to 07:13  46
==========================================  ==============  ========

A build of the same commit in a folder of its own, from release 1.3's placement, ran ahead of the release run and made the same final netlist, byte for byte; its flat timing and sign-off figures equal the release run's.

Verdicts
--------

==========================================  =============================================================
Run                                         Verdict
==========================================  =============================================================
lane, ``make lane-signoff`` (recorded)      SIGNOFF PASS, 27 checks passed
top, ``make top-signoff`` (recorded)        SIGNOFF PASS, 28 checks passed
==========================================  =============================================================

In both runs the lock check had no lock to compare in the clone, record writes and does not compare in a recorded run, and frozen, antenna, rebuilt and faults had nothing to judge. The lane's figures equal those of releases 1.2 and 1.3. The top's items, against release 1.3:

===================================  ===========================  ===========================
Item                                 Release 1.3                  Release 1.4
===================================  ===========================  ===========================
setup, SS func                       +18.9 ps                     +4.3 ps
hold, SS, TT and FF                  +17.7, +14.1 and +0.9 ps     +13.5, +12.0 and +5.4 ps
port skew, SS, TT and FF             23.5, 33.4 and 39.7 ps       12.6, 19.0 and 29.8 ps
clock slew at TT                     48.6 ps                      46.9 ps
worst data slew                      312 ps at SS                 309 ps at SS
IR drop, VDD and VSS                 1.504% and 1.580%            1.471% and 1.580%
placed cells                         55,715                       53,252
cell area                            7,750 um2                    7,203 um2
wire length                          440,112 um                   394,629 um
power at TT, lanes' runs included    271.7 mW                     269.8 mW
===================================  ===========================  ===========================

The worst setup path is ``u_collect/sum_share[184]`` to ``u_collect/u_csum/c1_distance[18]``, and the worst hold ``u_vecload/lane_copy[3].data_q[57]`` to ``data_q[53]/SI`` at FF. The tree stage levelled the sink groups with 898 delay buffers, against 3,637 in release 1.3, and its hold repair and chains took 1,890 buffers, against 3,266: the memory clock pin that had set the levelling window at 763.9 ps now reads with the rest, and the window ends 12.3 ps earlier. Global routing ended at -5.0 ps of setup at SS on one endpoint and +5.5 ps of hold at FF with 3,408 hold buffers; detailed routing read a spread of 140.1 ps at SS, and the ECO's levelling put 562 delay buffers on 433 groups, judged once. The ECO's setup repair brought setup to +4.3 ps.

Figures
-------

``make -k targets`` in the same clone, as ``make signoff`` runs it:

=====================================  ==================================================================  ========
Script                                 Figure                                                              Verdict
=====================================  ==================================================================  ========
``scripts/flat_timing.tcl``            setup +4.3 ps at SS in func, met at every corner in both modes;     PASS
                                       hold +13.5, +12.0 and +0.7 ps at SS, TT and FF; clk sink skew
                                       92.6, 80.0 and 75.7 ps against 100
``scripts/check_no_256x128.py``        no ``fakeram_256x128`` in either netlist or database                PASS
``scripts/target_slvt.py``             lane 23.3%, top 10.9%, chip 19.4% SLVT (limit 32%)                  PASS
``scripts/target_clock_gating.py``     lane 90.5%, top 96.9%, chip 98.8% of flops gated (limit 85%)        PASS
``scripts/target_floorplan_top.py``    die 216.000 x 432.000 um, channels 11.880 um, 858 pins on edges     PASS
``scripts/target_ir_drop.py``          VDD 0.406% + 1.471% = 1.876%, VSS 0.605% + 1.580% = 2.185%          PASS
``scan_shift.py``, lane                8 chains of 394 to 395 flops, 3,154 in all                          PASS
``scan_shift.py``, top                 40 chains of 39 to 1,065 flops, 20,106 in all                       PASS
``target_idle_power.py``               3.077 mW idle over 86.514 mW at full load, 3.6% at TT               PASS
=====================================  ==================================================================  ========

Flat timing passes in both modes at every corner. The worst flat hold, +0.7 ps at FF, lies inside lane 1 (``u_window/write_valid`` to ``u_bank2/u_macro``), as in the lane's own sign-off. The clock sink spread over the 20,110 sinks (12,636 in the lanes, 7,474 at the top):

======  ===============  ===============  ===============  ==========  ==========
Corner  All sinks        Lanes only       Top only         Skew        Release 1.3
======  ===============  ===============  ===============  ==========  ==========
SS      692.2 to 784.8   711.6 to 784.8   692.2 to 778.3   92.6        125.6
TT      504.9 to 584.8   530.5 to 584.8   504.9 to 568.4   80.0        115.0
FF      398.0 to 473.8   428.0 to 473.8   398.0 to 461.5   75.7        108.2
======  ===============  ===============  ===============  ==========  ==========

The earliest sink at SS is the gate control's ``lane_gate[2].hold_count`` register, then the register port's counters; the latest at every corner is lane 1 (its entry FIFO at SS, its first window bank's memory clock at TT and FF). No memory clock pin of the top is an extreme. The picture in doc/images/spmv_top.png is this run's routed top (``make pictures``).

With this run every target of the flat timing script passes, and so the clock sink skew row leaves signoff/pending, which is now empty and removed.
