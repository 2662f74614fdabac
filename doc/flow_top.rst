Roding-SpMV top implementation flow
===================================

The top is built on OpenROAD-flow-scripts from ``flow/top/config.mk`` and the hooks in ``flow/top``, against the lane's hand-off views. ``make top-final`` copies the views from ``build/lane/views`` into ``build/top/lane`` and runs every stage into ``build/top``. The lane is a black box in synthesis, a fixed macro from the floorplan on, and a timing view from the clock tree on. ``TOP_LANE_FROM=place`` builds the top against an abstract of the placed lane instead, which CI uses.

Stages
------

======================  ================================================================  ========================
Target                  Steps                                                             Saved database
======================  ================================================================  ========================
``make top-synth``      Yosys with the lane as a black box, clock gates per enable         ``1_synth.odb``
``make top-floorplan``  outline, lanes and memories, fences, pins, power grid, scan swap  ``2_floorplan.odb``
``make top-place``      global placement, scan stitching, resizing, detailed placement     ``3_place.odb``
``make top-cts``        root gates fixed, tree, clock wire repair, group alignment,        ``4_cts.odb``
                        setup and hold repair
``make top-route``      global route without clock spacing rules, repair, detailed route   ``5_route.odb``
``make top-final``      fill, extraction, GDS merged with the lane's GDS                   ``6_final.gds``
``make top-signoff``    the ``signoff`` command on ``signoff/spmv_top.toml``               ``build/signoff/spmv_top``
======================  ================================================================  ========================

Stages rerun when the content of their inputs changes, as in the lane's flow.

Floorplan
---------

``flow/top/floorplan.tcl`` derives the outline from the lane's LEF: the lane column (four lanes and three channels of 11.88 um) plus 10 um margins sets the height, rounded to whole rows, and the 2:1 outline sets the width. ``flow/top/macros.tcl`` places the lanes at the west strip's edge, lane 0 at the south, the input buffer's columns beside the lanes that read them, and the result buffers and the row-length queue in the east strip. ``flow/top/regions.tcl`` sets exclusive fences:

====================  ==============================================  ==============================
Fence                 Place                                           Cells
====================  ==============================================  ==============================
``clock_root``        10.8 um square at the east edge's middle        the nine root clock gates
``register_port``     the whole south margin, under the lanes' halo   ``u_regport``
``vector_copy0`` to   6.48 um bands west of each lane, level with     each lane's vector copy
``vector_copy3``      its vector pins
====================  ==============================================  ==============================

The register port had a fence under the lane column alone in the first routed top, where its nets detoured to 100 fF (see *First routed top*).

Power grid
----------

``flow/top/pdn.tcl`` builds the grid of the lane up to M6 and three layers above it. The bumps stand in a 50 um array for each rail, VSS offset by 25 um in both directions, and sign-off feeds each at five points along its M9 strap.

======  ==========================  ========  ========  ================================
Layer   Use                         Width um  Pitch um  Grid
======  ==========================  ========  ========  ================================
M1, M2  rails                       0.018     0.54      core
M5      straps                      0.12      2.7       core; 0.54 over the memories
M6      straps                      0.576     5.4       core
M7      straps, the lanes' feeds    0.544     10.8      core, joined to the lanes' M6
M8      sideways to the M9 straps   2.0       6.0       core
M9      under the bumps             12.0      50        core
======  ==========================  ========  ========  ================================

M8 takes its widest straps, since each strip draws one of its rails up to 45 um sideways. M8 may be at most 2 um wide and then needs 1 um of spacing. The vias above M6 have wider cut pitches than pdngen's default, which would break the cut spacing of V6 and V7 and the via arrays of V8.

Clock tree
----------

``flow/top/cts_pre.tcl`` fixes the nine root gates in their fence, since the builder moves a gate to the middle of its sinks, puts repeaters every 40 um on the net from each lane gate to its lane, keeps the lanes' ``clk`` pins on the tree and holds the memories' clock pins off it, as in the lane. The builder balances each lane by the insertion delay of the lane's timing view.

``flow/top/cts_post.tcl`` then works on the built tree, with the alignment procedures of ``flow/top/clock_align.tcl``:

1. Clock wires over 60 um are buffered (``repair_clock_nets``), which mends trunk nets of up to 125 um that clocked a few flops directly.
2. The flops on the root net (gate control and reset stages, and the stream input registers ahead of the input buffer's and the vector broadcast's gates) come out 50 to 190 ps after the mean of the flops, because the builder balances them against the gated trees. Delay buffers ahead of each group come out one at a time until the group's mean is within 15 ps (``align_registers``).
3. A lane's flops take the clock at its pin plus the view's mean insertion delay. A lane more than 15 ps late has its gate fed from the clock net of the earliest other lane gate, and a lane more than 15 ps early gets buffers behind its gate (``align_lanes``). In the frozen RTL's top the builder fed lane 1's gate from a branch 165 ps later than lane 3's.
4. The shared step (``flow/scripts/cts_post.tcl``) hangs the memories on the register tree, reads the SDC again with the tree built and repairs setup and hold at both corners. Its 40 um wire repair is skipped, since it spread the balanced registers by 100 ps. The top's hold repair may add up to 40% new buffers.
5. Pins still under the hold margin, lanes' inputs among them, get a chain of buffers of their own, sized to their slack, while their setup slack allows 30 ps a buffer (``flow/top/hold_mend.tcl``). A pin inside a fence gets its buffers inside the same fence.

Routing
-------

``flow/top/grt_pre.tcl`` takes the double-spacing rule off the clock nets before global routing, because the incremental router gave it up one net at a time after the repair, about seven minutes a net, in the register port's margin. Signals route on M2 to M7. No route of the frozen RTL's top crossed a lane on M7: the router took clock nets that the tree builder had drawn straight across a lane around the lane's end through the west strip, up to 240 um for 100 um. That put the input buffer's input registers up to 166 ps after the mean of the flops, and hold at the fast corner read -94 to -119 ps on global-route parasitics where the tree stage had read +5 ps. ``grt_pre.tcl`` therefore changes the repair after global routing:

1. setup is repaired first, by the stock repair, and routed incrementally;
2. the register groups and the lanes are aligned again as after the tree, on global-route parasitics, and routed incrementally;
3. pins under a hold margin of 10 ps get chains of buffers as in step 5 of the tree stage, and the design is legalised and routed again in full. The stock hold repair took 15 s an iteration here and had reached only -76 ps after 40 minutes, and the resizer stopped with EST-0104 (inconsistent parasitics state) on edits after step 2.

The figures of the routed top are in *Runs* and in the README.
