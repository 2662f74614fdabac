Routing over the lanes
======================

Cause
-----

Release 1.0 (commit d902eda) ended with 8 pins over the 320 ps slew limit at every corner, up to 497 ps, and one clock pin at 271.9 ps against 60 at TT. Each of these nets runs from one side of a lane to the other. Read on release 1.0's routed top (variant ``eco``, with the flow's own extraction, which gives the same slews as sign-off's):

========================================  =================================  =======================================  ==========
Load pin                                  Driver                             Route                                    Slew (SS)
========================================  =================================  =======================================  ==========
``wire3383/A``                            ``portin_50`` (``scan_in[14]``),   north edge east to x 185 on M2, down     497 ps
                                          north edge, x 124.6                the east strip on M3, west on M4 to
                                                                             x 123.5 under lane 3: about 215 um for
                                                                             112 um apart; 6.6 kOhm, 45 fF
``place6143/A``                           lane 0 output buffer, y 1.6        east strip, up to y 112.6                400 ps
``wire6598/A``                            clock leaf, y 105.6                east strip, down to y 1.9                371 ps
``u_gate_ctrl/lane_gate[0].hold_count``   ``wire6592``, y 114.4              west strip at x 41, up to y 211.5        276 ps
``[0]/CLK``
========================================  =================================  =======================================  ==========

The routed top had 384 signal segments on M7, 3 of them over a lane: no net crossed a lane, although the lane's abstract obstructs M1 to M6 only and the plan leaves M7 over the lanes to the top's north-south wires.

Global routing of release 1.0's database at ``4_cts`` (``read_db``, the platform's layer adjustments, ``global_route``, 4 threads), with the lane master as it is and as a core cell:

==========================  ================  ================  ===============  ================================
Lane master                 M7 resources      M3 resources      Wire (um)        ``portin_50_net``
==========================  ================  ================  ===============  ================================
BLOCK (as written)          988,759           1,724,410         485,470          round the east strip, M5 to M7
CORE                        2,267,814         1,727,018         463,273          straight up on M7 at x 129.4
==========================  ================  ================  ===============  ================================

The global router blocks every routing layer over a BLOCK macro, whatever its obstructions. As a core cell the lane's obstructions still block M2 to M6 (within 0.6%), and M7 opens over it. An attempt to remove the lane's obstructions from the master in the session left all 12 in place, so it decided nothing.

Fix
---

``flow/top/route_over_lanes.tcl`` wraps ``global_route``: the lane master is a core cell while the global router runs and a block again before any other command, so pin access, legalisation, detailed routing and the written database see the lane as it is. The routing stage's hook and the ECO source it (commit 5e9ce17).

The first routing with it (commit 5e9ce17, from the clock tree of release 1.0) came to -0.6 ps of setup at SS and +8.4 ps of hold at FF at the end of global routing with 3,708 hold buffers, against -46.0 ps, +3.0 ps and 3,922 buffers in release 1.0's routing. Detailed routing, though, stalled at 22 shorts and spacing faults against the lanes' obstructions, all within 0.3 um of the west edges of lanes 1 and 2, from its 4th to its 16th stubborn-tile iteration, and was stopped. A global-routing cell is 0.57 um wide, and the one that straddles a lane's edge keeps the capacity of its sliver outside the lane on M2 to M6; the router ran M7 up that column into the lane's height and dropped to M2 there (``u_rowq/_0062_``, ``u_gate_ctrl/_054_`` and others), where the sliver was too narrow for the via stack. Counting the M7 guides that cross a lane's edge within the lane's height, from the same 4_cts database:

==============================================  ==================
Edge columns                                    M7 guides on them
==============================================  ==================
open                                            12
M7 out within 0.3 um of the edges               7
M7 out within 0.9 um, lane height only          2
M7 out within 0.9 um, and 0.9 um beyond         0
==============================================  ==================

The last is in the script from commit 2360286: crossings use columns that lie wholly over a lane and are entered from the channels.

Results
-------

The top rebuilt from global routing at commit 2360286 (the stages before it as in release 1.0), then the ECO of release 1.1 (commit c53b1df). Figures of the flow are its own reports on its own extraction; sign-off's are from the whole run of release 1.1.

==================================================  ==========================  ==========================
Figure                                              Release 1.0 (d902eda)       Release 1.1 (c53b1df)
==================================================  ==========================  ==========================
global route: wire                                  485,228 um                  468,641 um
global route, end: setup at SS, hold at FF          -46.0 ps, +3.0 ps           +1.6 ps, +6.0 ps
global route: hold buffers at single pins           3,922                       3,242
detailed route: violations left                     0                           0
routed base: setup at SS, hold at FF                n/a                         -35.5 ps, -10.6 ps
routed base: pins over the slew limit (SS)          53 (at f2b116f)             6, up to 456.5 ps
sign-off: pins over the slew limit                  8, up to 497 ps             0
sign-off: clock pins over 60 ps at TT               1, 271.9 ps                 0
==================================================  ==========================  ==========================

The 6 slow pins of the routed base were a net from the east strip to the west strip across lane 1 (``u_rowq/_3088_/A``, 456.5 ps), which cannot cross a lane on M7 and went round it through a channel, and five vector-load data pins 145 um up the west strip from a BUFx2 (up to 334.7 ps). The ECO's stronger drivers mended the five; the first, with three others, took a repeater (``flow/scripts/eco.tcl``).
