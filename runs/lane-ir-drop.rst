Lane IR drop at the partial buffer
==================================

The first routed lane passed every sign-off check of the layout but the static drop on VSS:

::

   FAIL  ir           1 of 2 items passed, 591 s
         fail drop/VSS: 0.93029 % (at most 0.8), 6.51 mV at u_partial_buffer/u_partial/u_macro (135.14, 78.768)
         drop/VDD: 0.66143 % (at most 0.8), 4.63 mV at u_partial_buffer/u_partial/u_macro (135.14, 78.768)

The lane is fed only where the top's M7 straps cross its M6 straps, VSS at x = 2.264 + 10.8k um. The partial buffer (5 mW) stands at the east edge, from x = 131.0 to 139.3 um, so the last VSS feed lies at its west edge and its current runs east to west along the M6 straps over it. The solver's segment currents showed it: the largest currents on VSS are the five M6 straps over the partial buffer, 1.6 to 1.7 mA each, in the 0.5 um next to the feed at x = 131.86 um. A 0.288 um M6 strap has 1.32 ohm per um, and the rest of the drop is in the M5 straps and vias down to the memory's thin M4 rails. VDD has a feed at x = 137.264 um, over the memory, and passed.

The fix was chosen by running sign-off's own drop analysis on the routed database with the grid rebuilt in each variant (signal wiring removed, same power and feed points).

=======================================================  =========  =========
Grid                                                     VSS        VDD
=======================================================  =========  =========
as routed (M6 0.288 um, M5 over the memories 1.08 um)    0.93%      0.66%
M5 over every memory at 0.54 um                          0.80%      0.53%
M5 over the partial buffer alone at 0.54 um              0.80%      0.53%
M5 0.216 um wide over the memories                       0.81%      2.80%
M6 straps added over the memories                        failed     failed
M6 0.576 um                                              0.72%      0.53%
M6 0.576 um and M5 over the partial buffer at 0.54 um    0.58%      0.40%
=======================================================  =========  =========

The wide M5 straps lost most of their vias to the memory's VDD rails, and M6 straps in the memory grid cut the core grid's M5 to M6 connections around the banks (``PSM-0069``), so neither was pursued. The last variant is now in ``flow/lane/pdn.tcl``: M6 straps of 0.576 um and M5 straps at 0.54 um over the partial buffer only, which leaves the window banks' M5 free for signals as before. The M6 straps are the lane's supply pins, so their centres moved (VDD by 0.288 um) and the feed points in ``signoff/spmv_lane.toml`` moved with them.

The lane was then built again from synthesis. Placement, tree and routing changed a little, since the grid is laid before placement.

==========================  ===============  ===============
Figure                      First route      Rebuilt grid
==========================  ===============  ===============
IR drop, VSS / VDD          0.93% / 0.66%    0.61% / 0.41%
setup WNS, SS               +209 ps          +241 ps
hold WNS, FF                +7.5 ps          +5.4 ps
clock-pin slew, TT          35.8 ps          36.8 ps
router markers              0                0
cell area                   4,020 um2        4,008 um2
detailed route              47 min           62 min
==========================  ===============  ===============

The drop rests on the memories' budget power and the workload's activity, so it is an estimate. DRC was run on 36 of the die's 150 windows in the sign-off run and on 36 drawn by a second seed (``--only drc --seed 2``), since the wider M6 straps are new. Both were clean. The windows that neither seed drew were not checked.
