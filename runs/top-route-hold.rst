Top routing: clock detours and hold after global routing
========================================================

This record covers the top built from the frozen RTL, from its clock tree to detailed routing, and the lane's slew repair that the same session made. Slack is in ps, setup at the slow corner and hold at the fast corner unless a corner is named.

Hold after global routing
-------------------------

The frozen RTL's top reached +2.2 ps of setup and +5.0 ps of hold after its clock tree, on placement parasitics with the clock wires estimated on M5. On global-route parasitics, with setup repaired alone, hold read -94.3 ps (TNS -51,048 ps) at the fast corner, with the lane views of the lane before the slew repair. A script that loaded the fast corner alone and grouped the misses by start and end gave:

===================================================  ==========  =========
Group                                                Worst       Endpoints
===================================================  ==========  =========
stream ports to the input buffer's input registers   -94.3       390
distributor's port registers to lane 1               -84.0       77
vector copies to lane 1                              -82.1       138
distributor and flag memory to the input registers   -84.8       21
gate control, resets and register port               -30 to -20  up to 80
===================================================  ==========  =========

The mean clock arrival of each group at the fast corner, placement estimate against global-route estimate on the same database:

============================================  ==========  ============
Group                                         Placement   Global route
============================================  ==========  ============
all core flops                                393.2       417.1
input buffer's input registers                436.6       549.3
gate control                                  434.0       485.7
register port                                 440.3       500.2
lane 0, 2 and 3 ``clk`` pins                  240 to 245  249 to 256
lane 1 ``clk`` pin                            276.5       385.7
============================================  ==========  ============

The two late groups shared one branch of the tree. The builder had put a leaf buffer in the channel under lane 1 and its sinks in the channel above it, so two nets crossed lane 1, 97 um apart in height. The estimate drew them straight across; global routing took each through the west strip, 240 um for 100 um (42.6 fF, 100.9 ps on one net). No guide of that top's global routing crossed a lane on M7: 336 M7 guides in all, none spanning a lane. Setting the M7 adjustment to 0 and the macro extension to 0 in a trial routing of the same database still gave 461 M7 guides and none across a lane. With M2 to M6 derated by 90% as well, 25 of 37,202 M7 guides crossed a lane, so M7 over the lanes is open to the router, which took the detours by its own costs at the flow's settings. The flow works round their effect; giving clock nets a cheaper way across is left open.

The builder had also fed lane 1's gate from that branch, 165 ps after lane 3's gate. ``align_lanes`` (``flow/top/clock_align.tcl``) now feeds a lane's gate from the earliest other lane gate's net when the lane is more than 15 ps late, at the tree stage and after global routing.

Repair after global routing
---------------------------

The stock hold repair took 15 s an iteration on these misses and had reached -76 ps after 40 minutes. Buffer chains made with odb inside the router's incremental mode stopped detailed placement in the router's callback (``addDirtyNet``). The trials on the previous lane views, in order:

==========================================================  ============  ============  ================================
Trial                                                       Setup, slow   Hold, fast    Result
==========================================================  ============  ============  ================================
global route, after its repair of slew and load             -41.1         -119.1        TNS -48,021 ps
stock setup repair, incremental routing                     +0.3          -119.1
clock aligned again (5 delay buffers out ahead of the       +0.3          -83.5         TNS -20,107 ps
input registers, a buffer behind the lane 2 and 3 gates)
resizer's setup or hold repair, or ``insert_buffer``,       n/a           n/a           EST-0104 (inconsistent
after that alignment                                                                    parasitics state)
chains of odb buffers, full second routing                  n/a           n/a           DPL-0036: 3 cells found no room
                                                                                        outside the register port's fence
the same, buffers joined to the fence of their pin          -25.8         -29.8         4,665 buffers in three rounds,
                                                                                        TNS -48 ps fast, -40 ps slow
==========================================================  ============  ============  ================================

A full second global routing of the aligned design gave other detours: the input registers came out 166 ps after the flops' mean before alignment and 47 ps after it, and hold read -134 ps. The flow therefore routes the alignment incrementally and routes in full only after the buffer chains, which the incremental mode does not know.

The top on the repaired lane's views
------------------------------------

With the lane's views after its slew repair, the same stages gave (``make top-final``, 4 threads):

==============================  ============  ============  ====================================
Step                            Setup, slow   Hold, fast    Note
==============================  ============  ============  ====================================
clock tree                      +2.2          +5.0          lane 1's gate fed from lane 3's net
global route                    -41.3         -119.8        TNS -49,298 ps at the fast corner
setup repaired                  +0.7          -119.8
clock aligned again             +0.7          -70.5         hold at the slow corner -40.6
hold chains, three rounds       -32.2         +5.1          5,108 buffers; one setup endpoint
==============================  ============  ============  ====================================

The routed top and its sign-off
-------------------------------

Detailed routing took 65 minutes on four threads and ended with no violation (14,402 after the first pass). The whole ``signoff`` run on it, with the lane's passing run as its level below, ended SIGNOFF FAIL: 25 checks pass, and slack, clocks, electrical, drc and record fail.

================  ==============================================================================
Check             Figure
================  ==============================================================================
slack             setup -19.9 ps at SS on 12 endpoints (TNS -79 ps), all from the collector's
                  ``matrix_sent`` into ``u_gate_collect``'s enable; hold -5.9 ps at SS and -6.4 ps
                  at FF on 3 to 4 scan inputs between the input buffer and the distributor
clocks            port skew 100.9, 108.0 and 115.5 ps at SS, TT and FF (limit 62.5 ps), at the
                  input buffer's input registers; clock-pin slew 58.3 ps at TT (limit 60)
electrical        38 pins at SS over the 320 ps slew limit, up to 516 ps, on input port buffers,
                  wire-repair buffers, the register port and the gate control
drc               8 markers of M9.W.5: M9 may be at most 2 um wide, the straps are 12 um
ir                1.575% VDD and 1.486% VSS (limit 1.7%)
power             266 mW on the workload at TT
size              29,402 cells without buffers and ties (28,000 planned)
================  ==============================================================================

Flat timing (``scripts/flat_timing.tcl``, both netlists with the sign-off runs' SPEF files):

======  ======  ========  =======  =======  =========
Mode    Corner  Setup ps  Hold ps  Skew ps  Hold skew
======  ======  ========  =======  =======  =========
func    SS      -19.6     -40.0    600.5    491.6
func    TT      +184.2    -24.5    470.7    387.1
func    FF      +282.1    -21.1    399.0    329.8
shift   SS      +225.2    -40.0    577.2    465.6
shift   TT      +495.3    -24.5    453.5    368.0
shift   FF      +635.7    -21.1    385.2    314.5
======  ======  ========  =======  =======  =========

The worst flat hold path runs from lane 0's partial buffer (``part_value[59]``) to the collector's receive register, which the lane's timing view gave as met. The skew figure is OpenSTA's setup skew of ``clk``, whose worst pair ends at a root clock gate's clock pin (``u_gate_lane3/u_icg/CLK``, 173 ps of latency, against a reset synchronizer at 671 ps); the root gates stand at the root by design, so the figure measures them and not the spread of the flops.

Lane slew repair
----------------

The lane rebuilt from the frozen RTL failed sign-off's slew check on 22 pins at SS and 30 at FF (up to 330 ps against 320 ps), all loads of ``u_math/u_acc/net2819``: a BUFx10 driving 85 loads with 16 fF of wire. The driver's output slew was 17 ps; the wire's delay to the far loads was 109 ps. On global-route parasitics the same loads read 276 ps, under the limit to which repair_design works.

A post-route repair on the routed lane (buffers inserted, wires of the touched nets destroyed, incremental global routing, detailed routing) was tried and stopped: detailed routing read all 266,793 guides and counted 331,192 violations at 30% of its first pass, against 1,903 in the lane's own first pass. The lane's global-route stage now splits every net with a load over 240 ps on global-route parasitics (``flow/scripts/split_loads.tcl``): six nets, 16 buffers, then 22 load pins over 240 ps and none over 320 ps on the new routes' estimate.
