Release 1.6
===========

Release 1.6 is to be commit 9bba34e. It adds ``ERROR`` bit 3, ``NONFINITE``, to release 1.5 by a functional ECO on release 1.5's routed top (*Top functional ECO: the non-finite flag*). The RTL change is ``eco/nonfinite/rtl.patch``, applied to a copy of ``rtl/`` in ``build/eco/rtl``. ``rtl/`` itself, the constraints, every lane input and every input of the top's base flow are release 1.5's but for one refactor: the detailed routing of an ECO round moved from ``flow/scripts/eco.tcl`` into ``flow/scripts/eco_route.tcl``, with the same options, and differs only when the router stops on a pin without access, where it now removes that net's wire directly. So the build makes release 1.5's lane and final top first, and the ECO starts from that top. The commits after 9bba34e change records and documents only.

Release 1.6 is open: its run from an empty build folder had not ended when this record was written, and release 1.5 stays the signed-off design.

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
top, functional ECO, patch round            from 04:17      not ended
==========================================  ==============  ========

The run was stopped at 04:50 UTC, before its end, in the detailed routing of the functional ECO's patch round, which had placed the patch as in trial 2 (45 nets to route again, no hold buffer). The rest of the functional ECO, the top's views, the top's sign-off and the target scripts did not run, and no top DRC seed was run, since release 1.6's top GDS did not exist yet. A later ``make signoff SIGNOFF_ARGS=--record`` in a clone of main with ``build/`` linked to the same folder continues the run: each stage is redone only when its inputs' content changes or its result is missing, and the commits after 9bba34e change no input of the build. This record will say so of a run continued that way.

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

The top's base flow in the run gave the same figures as release 1.5's at every step read: 3,026 hold buffers at global routing, which ended at -5.3 ps of setup at SS and +6.7 ps of hold at FF, 546 delay buffers from the first ECO round's levelling, and, after the second round, the flow's +4.4 ps of setup at SS and +3.4 ps of hold at FF. The patch computed from the two synthesised netlists is trial 2's: 7,561 registers and macros compared, ``nonfinite_sent`` new and ``error_flags[3]`` changed, 12 cells with one flop. Release 1.5's database was not on this machine, which had been replaced, so a build of release 1.5's own commit, 11cf6dd, ran beside the release run from 01:22 in a clone of its own, at the lowest priority and on the same thread counts. Its lane is the release run's, copied into its build folder and taken as up to date (``make -o``), since the lane's inputs are equal and its sign-off figures equal release 1.5's; its top was built from synthesis on. The top's databases of the two builds, compared with ``cmp``, are equal byte for byte at every stage that both had finished when this record was written:

================================  ============================  ==============
Stage                             File                          sha256, first
================================  ============================  ==============
placement                         ``base/3_place.odb``          0252ca867851
clock tree                        ``base/4_cts.odb``            dfff10f20f4a
global routing                    ``base/5_1_grt.odb``          dcca8bcf1a4a
detailed routing                  ``base/5_route.odb``          f72352dff58e
final, before the ECO rounds      ``base/6_final.odb``          a9e7b4a59d23
final netlist                     ``base/6_final.v``            5815083b64b9
================================  ============================  ==============

The synthesised netlists ``base/1_2_yosys.v`` differ only in the source paths of their attributes (``/work/r16`` against ``/work/r15``), and are equal with those paths replaced. The two ECO rounds, where the refactor of the routing applies, had not ended in the build of 11cf6dd when it was stopped with the release run, so the start database of the functional ECO, ``eco/6_final.odb``, is not yet compared with that build's.
