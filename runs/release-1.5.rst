Release 1.5
===========

Release 1.5 is commit 11cf6dd. It differs from release 1.4 in one hook of the top's flow: ``flow/top/grt_pre.tcl`` gives the double-spacing rule back to the 44 clock nets above the trees, the trunks through the channel (``clktrunk_*_net``) and the repeaters from the lane gates to the lanes' ``clk`` pins (``clknet_u_laneK_N``), after taking the tree builder's rule off its 457 nets as before (*Top clock trunk through the channel*, section Trunk spacing rule trial). The RTL, the constraints, every lane input and every top input up to the clock tree are those of release 1.4.

How the run went
----------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clone of 11cf6dd, on eight threads for the top and four for the lane, from 08:48 to 12:40 UTC, and ended with exit status 0. ``build/`` was linked to a copy of release 1.4's build folder, made by that release's run from an empty folder in a clone at the same path. Each stage is redone when its inputs' content changes, so the lane, its views and the top up to its clock tree were kept, and the top was built again from global routing on. Up to this release the stamps held absolute paths; commit 4b6a704, after this release, makes them relative to the checkout and changes no result.

==========================================  ==============  ========
Step                                        UTC             Minutes
==========================================  ==============  ========
lane, synthesis to views                    kept            0
lane, sign-off, beside the top's flow       08:49 to 09:02  13
top, synthesis to clock tree                kept            0
top, global routing                         08:49 to 09:01  12
top, detailed routing and final             09:01 to 09:49  48
top, ECO, both rounds                       09:49 to 10:54  65
top, views                                  10:54 to 10:56  2
top, sign-off (four cores)                  10:56 to 11:49  53
target scripts                              11:49 to 12:40  51
==========================================  ==============  ========

The steps took longer than in release 1.4 because a second ``make signoff`` of the same commit, from an empty build folder, ran beside this one on the same machine (section Run from an empty build folder).

The trial of the rule, run from release 1.4's clock tree in a folder of its own, made the same figures at every step that both ran: 3,026 hold buffers at global routing, 546 delay buffers in the ECO's levelling, and the same flat timing and skew.

Verdicts
--------

==========================================  =============================================================
Run                                         Verdict
==========================================  =============================================================
lane, ``make lane-signoff`` (recorded)      SIGNOFF PASS, 27 checks passed
top, ``make top-signoff`` (recorded)        SIGNOFF PASS, 28 checks passed
==========================================  =============================================================

In both runs the lock check had no lock to compare in the clone, record writes and does not compare in a recorded run, and frozen, antenna, rebuilt and faults had nothing to judge. The drc check of each run ran the deck's 258 rules on the 10 um windows that it drew, 36 of the lane's 150 and 194 of the top's 968, and the other windows were not checked. In the windows drawn it found no marker outside the 15 rules at the lane and 19 at the top that stock blocks also break, whose 22,394 and 270,632 markers are not judged. Seeds 1 to 29 on the lane's GDS, run after the release, bring the lane's windows checked to 116 of 150 without a judged marker (*DRC window coverage*). The lane's figures equal those of release 1.4 but for the simulation's wall time. The top's items, against release 1.4:

===================================  ===========================  ===========================
Item                                 Release 1.4                  Release 1.5
===================================  ===========================  ===========================
setup, SS func                       +4.3 ps                      +4.4 ps
hold, SS, TT and FF                  +13.5, +12.0 and +5.4 ps     +14.2, +12.4 and +4.8 ps
port skew, func, SS, TT and FF       12.6, 19.0 and 29.8 ps       19.0, 25.4 and 31.1 ps
port skew, shift, SS, TT and FF      15.3, 22.3 and 31.0 ps       19.0, 28.2 and 35.6 ps
clock slew at TT                     46.9 ps                      46.9 ps
worst data slew                      309 ps at SS                 307 ps at SS
IR drop, VDD and VSS                 1.471% and 1.580%            1.470% and 1.580%
placed cells                         53,252                       52,364
cell area                            7,203 um2                    7,136 um2
wire length                          394,629 um                   391,216 um
vias                                 483,619                      477,825
power at TT, lanes' runs included    269.8 mW                     269.9 mW
hold buffers at global routing       3,408                        3,026
ECO levelling delay buffers          562                          546
===================================  ===========================  ===========================

The worst setup path is ``u_collect/sum_share[184]`` to ``u_collect/u_csum/c1_distance[18]``, as in release 1.4, and the worst hold is the stream input ``s_nz_tdata[371]`` to ``u_inbuf/in_data[371]`` at FF. Global routing gave the rule to 44 nets and ran 12 minutes without a stall; it ended at -5.3 ps of setup at SS and +6.7 ps of hold at FF. Detailed routing and both ECO rounds ended with no violation. In the final database 47 nets carry the rule: the 44, and the three nets between the ECO's delay buffers and the ``clk`` pins of lanes 0, 2 and 3, which took it from the nets they were split from.

Figures
-------

``make -k targets`` in the same clone, as ``make signoff`` runs it:

=====================================  ==================================================================  ========
Script                                 Figure                                                              Verdict
=====================================  ==================================================================  ========
``scripts/flat_timing.tcl``            setup +4.4 ps at SS in func, met at every corner in both modes;     PASS
                                       hold +14.2, +12.4 and +0.7 ps at SS, TT and FF; clk sink skew
                                       86.8, 80.6 and 78.9 ps against 100
``scripts/check_no_256x128.py``        no ``fakeram_256x128`` in either netlist or database                PASS
``scripts/target_slvt.py``             lane 23.3%, top 11.1%, chip 19.5% SLVT (limit 32%)                  PASS
``scripts/target_clock_gating.py``     lane 90.5%, top 96.9%, chip 98.8% of flops gated (limit 85%)        PASS
``scripts/target_floorplan_top.py``    die 216.000 x 432.000 um, channels 11.880 um, 858 pins on edges     PASS
``scripts/target_ir_drop.py``          VDD 0.406% + 1.470% = 1.875%, VSS 0.605% + 1.580% = 2.185%          PASS
``scan_shift.py``, lane                8 chains of 394 to 395 flops, 3,154 in all                          PASS
``scan_shift.py``, top                 40 chains of 39 to 1,065 flops, 20,106 in all                       PASS
``target_idle_power.py``               3.131 mW idle over 86.684 mW at full load, 3.6% at TT               PASS
=====================================  ==================================================================  ========

The worst flat hold, +0.7 ps at FF, lies inside lane 1 (``u_window/write_valid`` to ``u_bank2/u_macro``), as in the lane's own sign-off. The clock sink spread over the 20,110 sinks (12,636 in the lanes, 7,474 at the top), in func:

======  ===============  ===============  ===============  ==========  ==========
Corner  All sinks        Lanes only       Top only         Skew        Release 1.4
======  ===============  ===============  ===============  ==========  ==========
SS      693.0 to 779.8   696.5 to 779.8   693.0 to 779.5   86.8        92.6
TT      501.9 to 582.5   516.1 to 582.5   501.9 to 569.2   80.6        80.0
FF      393.9 to 472.8   414.5 to 472.8   393.9 to 461.6   78.9        75.7
======  ===============  ===============  ===============  ==========  ==========

The earliest sink at SS is a receive register of the collector (``g_lane[3].u_receive/entry[393]``), and at TT and FF the row-length queue's ``write_items[5][13]``; the latest is in lane 2 (its entry FIFO at SS, its first window bank's memory clock at TT and FF). The picture in doc/images/spmv_top.png is this run's routed top (``make pictures``).

Run from an empty build folder
------------------------------

A second ``make signoff SIGNOFF_ARGS=--record`` of 11cf6dd ran from 08:50 in a clone of its own, with ``build/`` linked to an empty folder. Its lane sign-off ended SIGNOFF PASS with 27 checks, its drc on the same 36 windows, and its lane's final database, netlist, abstract and timing views equal release 1.4's byte for byte (the GDS differs in the time stamp of its header). Its top's placement, clock tree, final database and final netlist after both ECO rounds equal those of the run above byte for byte. Its top sign-off, from 12:17 to 13:10, ended SIGNOFF PASS with 28 checks, its drc on the same 194 windows, with every figure equal to the run above but for the simulation's wall time, and the ``runs/signoff.csv`` that it recorded equals this release's. Its target scripts then passed with the same figures as this release's, and the run ended at 14:00 with exit status 0, so the release also stands as built from an empty folder.
