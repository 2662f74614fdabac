Release 1.6
===========

Release 1.6 is commit 9bba34e. It adds ``ERROR`` bit 3, ``NONFINITE``, to release 1.5 by a functional ECO on release 1.5's routed top (*Top functional ECO: the non-finite flag*). The RTL change is ``eco/nonfinite/rtl.patch``, applied to a copy of ``rtl/`` in ``build/eco/rtl``. ``rtl/`` itself, the constraints, every lane input and every input of the top's base flow are release 1.5's but for one refactor: the detailed routing of an ECO round moved from ``flow/scripts/eco.tcl`` into ``flow/scripts/eco_route.tcl``, with the same options, and differs only when the router stops on a pin without access, where it now removes that net's wire directly. So the build makes release 1.5's lane and final top first, and the ECO starts from that top. The commits after 9bba34e change records, documents and a probe script only, and no input of the build.

Release 1.6 is signed off. Its run of ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, stopped once and continued in the same folder, ended SIGNOFF PASS at the lane (28 checks) and at the top (30 checks, ``frozen`` and ``equiv`` among them), every target script passed, and ``signoff run --release`` ended SIGNOFF PASS at both levels (29 and 31 checks). Release 1.5 (commit 11cf6dd) is the design before the functional ECO.

The run from an empty build folder
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of 9bba34e under ``/work``, so that sign-off's lock check had the locked limits to compare, with ``build/`` linked to an empty folder, on eight threads for the top and four for the lane, from 23:01 UTC on 26 December 2026. This machine is slower than the one of release 1.5's runs: the lane's detailed routing took 74 minutes and the top's 70, against a whole lane build of 62 minutes and a top routing of 41 in release 1.4's run from an empty folder. The steps below took 5 h 13 min up to release 1.5's final top; with the functional ECO (39 minutes in trial 2 on the earlier machine), the views, the top's sign-off and the target scripts (53 and 51 minutes in release 1.5's run) taken 1.5 times longer, as the routing was here, the whole run would need an estimated eight to nine hours on this machine. From 23:08 to 00:36, and again from 01:22, a build of release 1.5's top from commit 11cf6dd ran beside it at the lowest priority, for the comparison of the start database below.

==========================================  ==============  ========
Step                                        UTC             Minutes
==========================================  ==============  ========
lane, synthesis to views                    23:01 to 00:34  93
lane, sign-off, beside the top's flow       00:34 to 00:51  17
top, synthesis to placement                 00:34 to 00:42  8
top, clock tree                             00:42 to 00:51  9
top, global routing                         00:51 to 01:09  18
top, detailed routing and final             01:09 to 02:22  73
top, ECO, both rounds                       02:22 to 04:14  112
top, synthesis of release 1.6's RTL         04:14 to 04:16  2
top, patch computed                         04:16 to 04:17  1
top, functional ECO, patch round            04:17 to 04:50  stopped
stopped at 04:50, continued at 05:30        n/a             40
top, functional ECO, patch round            05:30 to 06:27  57
top, functional ECO, flavour round and GDS  06:27 to 06:31  4
top, views                                  06:31 to 06:33  2
top, sign-off (four cores, recorded)        06:33 to 07:50  77
target scripts                              07:58 to 09:07  69
top, ``signoff run --release``, beside      07:58 to 09:08  70
==========================================  ==============  ========

The run was stopped at 04:50 UTC on 27 December, before its end, in the detailed routing of the functional ECO's patch round, which had placed the patch as in trial 2 (45 nets to route again, no hold buffer). It was continued from 05:30 UTC the same day in the same clone, still at 9bba34e and with ``build/`` linked to the same folder, so that each stage was redone only where its inputs' content had changed or its result was missing. The patch round had left no result, so it ran again from its start, from the same start database and patch. The rest of ``make signoff`` was run as its own make targets, in its order: ``make top-eco-func``, ``make top-views``, ``make top-signoff SIGNOFF_ARGS=--record`` and ``make -k targets``. Its first two steps, the lane's views and the lane's sign-off, had ended in the first part; the lane's sign-off was not run again, since ``make signoff`` runs it whenever it is called and it had passed with figures equal to release 1.5's. The whole run took 5 h 49 min in its first part and 3 h 37 min in its second, 9 h 26 min of running on this machine, against the estimate of eight to nine hours above. The top's ``signoff run --release`` ran beside the target scripts, with its own output folder.

The lane
--------

The lane's sign-off in the run, with release 1.6's bench, ended::

    SIGNOFF PASS spmv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/spmv_lane.toml --release -j 4`` on the same build, from 00:55 to 01:14 with its own output folder, ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compares the run's figures with ``runs/signoff.csv``, which release 1.5 recorded, and found all 20 equal. The lane's figures are release 1.5's: setup +157.5 ps at SS, hold +0.7 ps at FF, 26,309 cells at synthesis, 150,769 um of wire, 49.0 mW at TT, coverage 99.5% of lines and 99.4% of branches, and 27 of 30 and 19 of 20 mutants caught. Its drc ran on 36 of the die's 150 windows, with 22,394 markers in 15 stock rules and none judged, the counts of release 1.5's run; the windows of each run are listed by ``scripts/probes/drc_windows.py``, and release 1.5's list was not kept, so the two lists were not compared.

The start database
------------------

The top's base flow in the run gave the same figures as release 1.5's at every step read: 3,026 hold buffers at global routing, which ended at -5.3 ps of setup at SS and +6.7 ps of hold at FF, 546 delay buffers from the first ECO round's levelling, and, after the second round, the flow's +4.4 ps of setup at SS and +3.4 ps of hold at FF. The patch computed from the two synthesised netlists is trial 2's: 7,561 registers and macros compared, ``nonfinite_sent`` new and ``error_flags[3]`` changed, 12 cells with one flop. Release 1.5's database was not on this machine, which had been replaced, so a build of release 1.5's own commit, 11cf6dd, ran beside the release run from 01:22 in a clone of its own, at the lowest priority and on the same thread counts. Its lane is the release run's, copied into its build folder and taken as up to date (``make -o``), since the lane's inputs are equal and its sign-off figures equal release 1.5's; its top was built from synthesis on. The top's databases of the two builds, compared with ``cmp``, are equal byte for byte at every stage:

================================  ============================  ==============
Stage                             File                          sha256, first
================================  ============================  ==============
placement                         ``base/3_place.odb``          0252ca867851
clock tree                        ``base/4_cts.odb``            dfff10f20f4a
global routing                    ``base/5_1_grt.odb``          dcca8bcf1a4a
detailed routing                  ``base/5_route.odb``          f72352dff58e
final, before the ECO rounds      ``base/6_final.odb``          a9e7b4a59d23
final netlist                     ``base/6_final.v``            5815083b64b9
first ECO round                   ``eco1/6_final.odb``          d4d272ac52ab
second ECO round, the start       ``eco/6_final.odb``           69f3bb1eff93
its netlist                       ``eco/6_final.v``             ea3209203cab
its DEF                           ``eco/6_final.def``           a80c4bbaf1fc
================================  ============================  ==============

The synthesised netlists ``base/1_2_yosys.v`` differ only in the source paths of their attributes (``/work/r16`` against ``/work/r15``), and are equal with those paths replaced. The two ECO rounds, where the refactor of the routing applies, had not ended in the build of 11cf6dd when it was stopped with the release run's first part. That build was continued on 27 December in its own clone and folder, at the lowest priority beside the release run's second part. It was stopped at 06:23, when its router and the release run's patch round together left 3 GB of the machine's 48 GB free, started again at 06:44 with the highest out-of-memory score, so that the kernel would end it rather than the release run, and ended that way during its first round's routing, and started a third time at 08:12; its first round ran again from its start and both rounds ended at 10:00. The last four rows above are from that run. The SPEF files of the final database differ only in their date line, and the GDS files in their time stamps: KLayout's layout comparison (``LayoutDiff`` with no flag) finds their 251 cells and every shape equal. So the functional ECO's start database, ``eco/6_final.odb``, equals the one that release 1.5's own commit builds, byte for byte, and the refactor of the ECO's routing changed no result.

Verdicts
--------

==========================================================  =============================================================
Run                                                         Verdict
==========================================================  =============================================================
lane, ``make lane-signoff`` (recorded)                      SIGNOFF PASS, 28 checks passed
lane, ``signoff run --release``, 00:55 to 01:14             SIGNOFF PASS, 29 checks passed, record 20 of 20
top, ``make top-signoff`` (recorded), 06:33 to 07:50        SIGNOFF PASS, 30 checks passed
top, ``signoff run --release``, 07:58 to 09:08              SIGNOFF PASS, 31 checks passed, record 21 of 21
``make -k targets``, 07:58 to 09:07                         every script PASS, exit status 0
==========================================================  =============================================================

The top's runs ended::

    SIGNOFF PASS spmv_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS spmv_top: 31 passed; not applicable: antenna, rebuilt, faults

The lock check compared both levels' locked limits and passed. At the top, ``frozen`` passed 6 of 6 items against the start database ``eco/6_final.odb`` of the same run, with the three names under ``except`` (the new flop and the two dead cells), and ``equiv`` proved 165 outputs, 7,555 registers' next states, 7,548 clocks and resets and 2,115 macro inputs equal to release 1.6's synthesised netlist. The ``--release`` run, with its own output folder, compared its figures with the ``runs/signoff.csv`` that the recorded run had just written and found all 21 within their bounds. The antenna check has nothing to judge, since the kit has no antenna rules, and no view is listed under ``rebuilt`` or ``faults``. The drc check of each top run ran the deck's 258 rules on 194 of the die's 968 windows and found no marker outside the 19 rules that stock blocks also break (270,654 markers, not judged); the windows of further seeds are in section DRC windows.

The top against release 1.5
---------------------------

=====================================  ===========================  ===========================
Item                                   Release 1.5                  Release 1.6
=====================================  ===========================  ===========================
setup, SS func                         +4.4 ps                      +4.4 ps
hold, SS, TT and FF                    +14.2, +12.4 and +4.8 ps     +14.33, +12.43 and +4.96 ps
port skew, func, SS, TT and FF         19.0, 25.4 and 31.1 ps       19.09, 25.47 and 31.18 ps
port skew, shift, SS, TT and FF        19.0, 28.2 and 35.6 ps       19.09, 28.25 and 35.68 ps
clock slew at TT                       46.9 ps                      46.9 ps
worst data slew                        307 ps at SS                 307 ps at SS
IR drop, VDD and VSS                   1.470% and 1.580%            1.470% and 1.580%
cells at synthesis                     31,273                       30,973
placed cells                           52,364                       52,379
cell area                              7,136 um2                    7,138 um2
wire length                            391,216 um                   392,261 um
vias                                   477,825                      478,360
power at TT, lanes' runs included      269.9 mW                     269.9 mW
frozen: added, removed, resized        n/a                          17, 2, 1
frozen: moved, nets rerouted           n/a                          0, 112
=====================================  ===========================  ===========================

Release 1.5's column is as its record gives it, to one decimal. The worst setup path is ``u_collect/sum_share[184]`` to ``u_collect/u_csum/c1_distance[18]`` and the worst hold the stream input ``s_nz_tdata[371]`` to ``u_inbuf/in_data[371]`` at FF, as in release 1.5; no worst path of any check runs through the patch. The patch's own paths and the ECO's steps are in *Top functional ECO: the non-finite flag*.

Figures
-------

``make -k targets`` in the same clone, as ``make signoff`` runs it:

=====================================  ==================================================================  ========
Script                                 Figure                                                              Verdict
=====================================  ==================================================================  ========
``scripts/flat_timing.tcl``            setup +4.4 ps at SS in func, met at every corner in both modes;     PASS
                                       hold +14.3, +12.4 and +0.7 ps at SS, TT and FF; clk sink skew
                                       87.1, 80.6 and 78.9 ps against 100
``scripts/check_no_256x128.py``        no ``fakeram_256x128`` in either netlist or database                PASS
``scripts/target_slvt.py``             lane 23.3%, top 11.1%, chip 19.5% SLVT (limit 32%)                  PASS
``scripts/target_clock_gating.py``     lane 90.5%, top 96.9%, chip 98.8% of flops gated (limit 85%)        PASS
``scripts/target_floorplan_top.py``    die 216.000 x 432.000 um, channels 11.880 um, 858 pins on edges     PASS
``scripts/target_ir_drop.py``          VDD 0.406% + 1.470% = 1.875%, VSS 0.605% + 1.580% = 2.185%          PASS
``scan_shift.py``, lane                8 chains of 394 to 395 flops, 3,154 in all                          PASS
``scan_shift.py``, top                 40 chains of 39 to 1,065 flops, 20,107 in all                       PASS
``target_idle_power.py``               3.137 mW idle over 86.695 mW at full load, 3.6% at TT               PASS
=====================================  ==================================================================  ========

The scan flush shifts through the new chain 5, which holds ``nonfinite_sent`` and one flop more than in release 1.5. The clock sink spread over the 20,111 sinks (12,636 in the lanes, 7,475 at the top, one more than in release 1.5), in func:

======  ===============  ===============  ===============  ==========  ==========
Corner  All sinks        Lanes only       Top only         Skew        Release 1.5
======  ===============  ===============  ===============  ==========  ==========
SS      693.0 to 780.2   696.8 to 780.2   693.0 to 779.5   87.1        86.8
TT      502.2 to 582.8   516.4 to 582.8   502.2 to 569.2   80.6        80.6
FF      394.2 to 473.1   414.8 to 473.1   394.2 to 461.8   78.9        78.9
======  ===============  ===============  ===============  ==========  ==========

The arrivals are read to one decimal from the script's sink reports; the skew is the script's own figure. After the target scripts, in the same clone and build folder: ``make idle-power-ss`` gave 6.533 mW idle over 73.909 mW at full load, 8.8% at SS (PASS); ``make idle-clocked`` found 232 of 20,164 flops clocked in idle, as in release 1.5; and ``make handoff`` wrote both levels' 24 files and their manifest, each level's sign-off verdict PASS. The layout picture in doc/images/spmv_top.png is this run's routed top (``make pictures``).

The hand-off views
------------------

The top's timing views were written one corner to a session, as ``make top-views`` does. The ``clk`` model at TT and FF gives a ``max_clock_tree_path`` below its ``min_clock_tree_path`` (344.3 against 477.8 ps at TT, 277.4 against 378.8 ps at FF), and both lie below the earliest sink arrival that flat timing reads. The SS model (653.9 to 765.4 ps) lies near flat timing's spread. The cause was not found; the views of release 1.5 were not kept on this machine, so whether they had the same figures is not known. *Roding-SpMV integration notes*, section Clocks, tells the chip to use the sign-off run's mean arrival and the flat spread in their place.

DRC windows
-----------

The recorded top sign-off run drew 194 of the die's 968 windows, and its ``--release`` run 194 window files of the same names and sizes. Seeds 1 to 6 on this run's top GDS, run beside it, brought the windows checked to 448 of 968, 46.3%, with no marker outside the 19 stock rules (*DRC window coverage*, section Top). The lane's sign-off drew 36 of its 150 windows; seeds on this run's lane GDS are recorded there too.

Not checked
-----------

- DRC: only the windows that the runs drew were checked, 116 of the lane's 150 and 448 of the top's 968; the DRC of the others is unknown.
- The top's ``clk`` timing models at TT and FF give a maximum clock tree path below the minimum (section The hand-off views); the cause was not found.
- The patch's own paths were read at SS and FF, not at TT.
- The lane's sign-off ran once, in the run's first part, with the same inputs as the rest of the run; it was not repeated when the run was continued.
- Every timing figure that rests on a memory is an estimate, since the memories' timing views are typical only, and the memories' power and IR drop rest on their Liberty and budget figures.
