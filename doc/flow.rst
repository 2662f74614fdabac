Roding-SpMV lane implementation flow
====================================

The lane partition ``spmv_lane`` is implemented with OpenROAD-flow-scripts on the ASAP7 platform. The flow runs stage by stage, and each stage saves its database under ``build/lane/results/asap7/spmv_lane/base``, where the next stage starts from it, through clock tree, routing and GDS to the hand-off views. The project's own hooks are in ``flow/lane`` (lane floorplan, macros, pins and power grid) and ``flow/scripts`` (parts shared with the top, among them the clock tree hooks and the view writer), and the settings of both levels are in ``flow/common.mk``.

Stages
------

=======================  ================================================================  =======================
Target                   Steps                                                             Saved database
=======================  ================================================================  =======================
``make kit``             run-time macro set in ``build/kit``                               ``manifest.txt``
``make lane-synth``      Yosys with clock-gate inference, then the netlist in OpenROAD     ``1_synth.odb``
``make lane-floorplan``  outline, scan swap, pin constraints, macros, taps, power grid     ``2_floorplan.odb``
``make lane-place``      global placement, scan stitch, pins, timing-driven placement,     ``3_3_place_gp.odb``,
                         repair of slew and load, detailed placement                       ``3_place.odb``
``make lane-timing``     slack at both corners and the worst path of each unit             (report only)
``make lane-cts``        clock tree, memory clock buffers, clock wire repair, setup and    ``4_cts.odb``
                         hold repair against the tree
``make lane-route``      global route with repair, detailed route, fill and decap cells    ``5_route.odb``
``make lane-final``      final netlist, extraction, GDS                                    ``6_final.odb``,
                                                                                           ``6_final.gds``
``make lane-views``      LEF, Liberty at three corners, netlist, SPEF, SDC                 ``build/lane/views``
``make lane-signoff``    the ``signoff`` command on the routed lane                        ``build/signoff/spmv_lane``
``make ci-lane-place``   through global placement, then the placement checks               ``3_3_place_gp.odb``
=======================  ================================================================  =======================

Each stage depends on a stamp that holds the hashes of its inputs: the RTL, constraints and synthesis hook for synthesis, and the previous stage's database and its own hooks for the later stages. A stamp is rewritten only when a hash changes, and a file that is touched but not changed reruns nothing. Each make writes the new hashes to a file of its own before comparing them, since ``make signoff`` runs two makes that can reach one stamp at once. Paths in a stamp are relative to the checkout, so a build folder kept from a checkout at another path is reused where the contents are equal; up to release 1.4 they were absolute, and a release clone at a new path rebuilt the lane from synthesis. Both configuration files are inputs of every stage. The lane's flow uses four threads and the top's eight (``NUM_CORES``, fixed, since results repeat exactly only at one count), and the stock metric reports are skipped (``SKIP_REPORT_METRICS``).

Macro set
---------

``flow/scripts/macro_kit.tcl`` copies the LEF and Liberty views of the platform's memories into ``build/kit`` and leaves ``fakeram_256x128`` out, since that shape is withdrawn. The flow reads its macros only from there. ``scripts/check_no_256x128.py`` fails on any instance or master of ``fakeram_256x128`` in a netlist, DEF or database, and on any file that it cannot read.

Synthesis
---------

===========================  ========================  ==============================================================
Setting                      Value                     Reason
===========================  ========================  ==============================================================
``CORNER``                   ``WC``                    maps for the slow corner, where setup is signed off
``ASAP7_USE_VT``             ``LVT RVT SLVT``          the first flavour gives the flops and clock buffers
``ADDER_MAP_FILE``           empty                     the stock full-adder map is slower at this size
``SYNTH_ARGS``               ``-noabc``                no generic ABC pass ahead of the Liberty mapping
``SYNTH_HIERARCHICAL``       ``1``                     units keep their names, and timing is better (below)
``SYNTH_MINIMUM_KEEP_SIZE``  ``0``                     every module is kept, however small
``DONT_USE_CELLS``           platform list and         ``DFFHQx4`` has no scan twin. The list is set on make's command
                             ``DFFHQx4_ASAP7_75t_*``   line, since the platform assigns the variable outright.
===========================  ========================  ==============================================================

The synthesis hook ``flow/scripts/synth.tcl`` runs the stock script and puts Yosys ``clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE`` right ahead of flop mapping, which gives every register group with an enable an integrated clock gate. The scan swap later joins each gate's ``SE`` to ``scan_en``.

On one copy of the RTL, kept and flattened synthesis placed as follows at the slow corner, with ideal clocks.

==========================  =====  =======  ============
Synthesis                   Cells  SLVT     Placed WNS
==========================  =====  =======  ============
kept hierarchy, with SLVT   23887  17.4%    +171 ps
kept hierarchy, no SLVT     23891  0%       +105 ps
flat, with SLVT             23143  3.0%     +78 ps
flat, no SLVT               23144  0%       +29 ps
==========================  =====  =======  ============

The SLVT share is printed by ``check_placed.tcl`` on every placement and must stay at or below 32% of the standard cells. Where it rises above that, SLVT can be kept from ABC and left to timing repair.

Constraints
-----------

Times are in ps and loads in fF. Every file holds the clock, the uncertainty (35 setup, 8 hold), 5% derates on cells and nets, 10% on the memories, which have one timing view for every corner, a ``BUFx4_ASAP7_75t_R`` driver on every input and 5 fF on every output.

========================  ===================  ======  ===========  ================
File                      Used by              Period  ``scan_en``  Scan port budget
========================  ===================  ======  ===========  ================
``spmv_lane.func.sdc``    sign-off, ``func``   1250    held at 0    350 in and out
``spmv_lane.shift.sdc``   sign-off, ``shift``  10000   held at 1    5000 in and out
``spmv_lane.flow.sdc``    the flow             1250    free         350, minimum 0
========================  ===================  ======  ===========  ================

The flow's file leaves ``scan_en`` free, which times the shift paths at the functional period and gives them hold repair. Its minimum delays on the scan ports are those of the shift mode.

Every other port has the lane budget in all three files. Each lane port is driven or sampled by a top register within about 60 um. At the slow corner that register's clock-to-output (about 70 ps), a buffer and 60 um of M4 or M5 (about 40 ps) and the 100 ps of skew allowed across the hierarchy come to about 210 ps. Inputs therefore arrive 350 ps after the clock and outputs leave 350 ps before it, which leaves the lane 865 ps of the cycle for its port stages after uncertainty. The minimum input delay is 30 ps and outputs have no hold margin. The budgets count from the mean clock arrival at the registers (``at_mean_arrival``), which is the ideal clock until the tree is built.

Floorplan
---------

Outline
~~~~~~~

``flow/lane/floorplan.tcl`` sizes the lane before the floorplan is made. The core area is the synthesized cell area plus the macros' LEF footprints, divided by the starting utilization of 52%. The core height is the square root of that area over 1.5, rounded to an even number of rows (0.27 um), and the width is 1.5 heights, which then falls on whole sites (0.054 um). The die adds 1.08 um above and below and 1.62 um at the sides, and die and core both keep the aspect of 1.5. The side margins let the M4 pins on the west and east edges climb to M5 and M6 before the macros that stand flush with the core edges. At the plan's estimate of 3,120 um2 of cells the core is 133.7 x 89.1 um.

Macros
~~~~~~

``flow/lane/macros.tcl`` finds the macros by master and sorts them by name. Every macro has a 2 um halo, and the rows are cut 2 um around it. Each macro moves inward to the next M4 track, where its pins lie.

==================================  ============================================  ===========  =========
Instance                            Place                                         Orientation  Pins face
==================================  ============================================  ===========  =========
``u_window/u_bank0``                flush with the west and south core edges      MY           east
``u_window/u_bank1``                flush with the west and north core edges      MY           east
``u_window/u_bank2``                flush with the south edge, east side at W/3   R0           west
``u_window/u_bank3``                flush with the north edge, east side at W/3   R0           west
``u_partial_buffer/u_partial``      flush with the east and north core edges      R0           west
==================================  ============================================  ===========  =========

The two stacked pairs (one half of the window each) face a shared channel of W/3 - 33.44 um (about 11 um, 4 um of it halo), which holds the address registers, the vector-write registers and the bank mux. The stacked macros of a pair leave a gap of about 5.6 um between them. The multiplier, accumulator and retire logic are placed by the timing-driven placer between the channel and the partial buffer.

Pins
~~~~

``flow/lane/pins.tcl`` gives each interface its edge as a group, and the placer orders the pins within it.

=====================  =================================================  ======  ==============================
Interface              Ports                                              Layer   Edge
=====================  =================================================  ======  ==============================
entries                ``ent_*``                                          M4      west
vector writes          ``vec_*``, ``win_ready``, ``win_swapped``          M4      west
partials               ``part_*``                                         M4      east, below the partial buffer
control                ``clk``, ``rst_n``, ``lane_busy``, ``lane_error``  M4      east, below the partial buffer
scan                   ``scan_en``, ``scan_in``, ``scan_out``             M5      south, east of the banks
=====================  =================================================  ======  ==============================

Power grid
~~~~~~~~~~

``flow/lane/pdn.tcl`` builds the grid on M1 to M6, and the M6 straps are the lane's supply pins, reached by the top from M7.

=====  =================================  ========  ========  ==========
Layer  Use                                Width um  Pitch um  Grid
=====  =================================  ========  ========  ==========
M1     rails                              0.018     0.54      core
M2     rails                              0.018     0.54      core
M5     straps                             0.12      2.7       core
M5     straps over the window banks       0.12      1.08      ``banks``
M5     straps over the partial buffer     0.12      0.54      ``buffers``
M6     straps and supply pins             0.576     5.4       core
=====  =================================  ========  ========  ==========

The lane may drop 0.8% of the supply on each rail, 5.6 mV at 0.7 V. A window bank draws 8 mW (11.4 mA) over 702 um2, about five times the density of the logic, so the memories get M5 straps across their M4 rails. The lane is fed where the top's M7 straps cross its M6 straps, VDD at x = 7.664 + 10.8k um and VSS at x = 2.264 + 10.8k um from the lane's west edge, with the lane at x = 44.016 um in the top. An M6 strap over a bank collects about 0.09 mA per um, and between two feeds P um apart it drops 0.09 x R x P² / 8 mV, where R is 0.66 ohm per um for the 0.576 um strap. That is 0.9 mV for P = 10.8 um, so the top must cross the lane with M7 VDD and VSS straps at most 10.8 um apart.

The partial buffer (5 mW over 234 um2) stands at the east edge, east of the last VSS feed at x = 131.864 um, so its VSS current runs up to 7 um along the M6 straps over it. With M6 straps of 0.288 um and its M5 straps at 1.08 um, sign-off read 0.93% on VSS there (see *Lane IR drop at the partial buffer*). The wider M6 straps and the closer M5 straps over the partial buffer bring the routed lane to the figures below, with the memories at their budget power and the logic at the activity of the top's sustained workload. The memory power is that budget, so the figures are estimates.

=====  =======  =======  ======================================
Rail   Drop     mV       Place
=====  =======  =======  ======================================
VDD    0.41%    2.84     partial buffer, (135.14, 78.77) um
VSS    0.61%    4.24     partial buffer, (135.14, 78.77) um
=====  =======  =======  ======================================

Scan
----

``flow/scripts/scan_swap.tcl`` runs after the floorplan. It rebuilds every ``DFFHQNx1`` to ``DFFHQNx3`` as the ``SDFH`` cell of the same drive and flavour under its own name, since ``swapMaster`` refuses the extra pins, and joins ``SE`` to ``scan_en``. The twin has only ``QN``, as the flop it replaces, and every chain inverts at each stage. Flops with an asynchronous reset or set are left out and listed in ``reports/.../scan_swap.txt``. Every clock gate's ``SE`` is moved from its tie to ``scan_en``.

``flow/scripts/scan_stitch.tcl`` runs after the first global placement. It sorts the scan flops by x into eight strips of equal count (within one). Each chain climbs the west half of its strip and comes down the east half, which puts ``scan_in[k]`` and ``scan_out[k]`` near the south edge. No chain ends on a flop whose name matches ``SCAN_SYNC_PATTERN`` (``*sync*``). The chain order is written to ``build/lane/scan_chains.txt`` for the scan-shift simulation.

=========  ============================================================
Column     Content
=========  ============================================================
chain      k, from ``scan_in[k]`` to ``scan_out[k]``
position   0 next to ``scan_in[k]``
instance   the scan flop as named in the netlist, whose ``QN`` feeds the
           next ``SI``
=========  ============================================================

Clock tree
----------

The tree is built by the stock builder on the placed database, with hooks before and after it.

=============================  =======================  ==============================================================
Setting                        Value                    Reason
=============================  =======================  ==============================================================
``CTS_BUF_LIST``               ``BUFx12_ASAP7_75t_L``   strong LVT buffers keep the insertion delay and the slew low
``set_wire_rc -clock``         M5 (``cts_pre.tcl``)     the platform's 51 ohm/um for clock wires is far above M5's 19
``SKIP_CTS_REPAIR_TIMING``     ``1``                    repair runs in ``cts_post.tcl``, after the SDC is read again
``HOLD_SLACK_MARGIN``          12 ps                    leaves 4 to 6 ps of hold at sign-off (below)
``TIMING_SDC``                 the flow's SDC           ``SDC_FILE`` is unset by the tree stage
=============================  =======================  ==============================================================

``flow/scripts/cts_pre.tcl`` takes the memories' clock pins off their nets, because the builder would put them on a tree of their own that clocks them well ahead of the flops. ``flow/scripts/cts_post.tcl`` then gives each memory clock pin a BUFx12 of its own, placed beside the nearest leaf buffer of the tree below its old net and fed from the same net, so that the memories are clocked with the flops around them. It splits every clock wire longer than 40 um with a buffer (``repair_clock_nets``), which mends the branch that runs around the window banks into the channel between them. It sets ``clock_tree_built`` and reads the flow's SDC again, so that the port budgets count from the mean arrival at the registers of the built tree, and then repairs setup and hold at both corners and legalizes. The variants that led to this are in *Lane clock tree: memory clock pins and clock slew*.

Each of the lane's 40 clock gates gets a subtree of its own below the root tree. The repair after the tree adds about 2,600 hold buffers, most of them on scan paths from one flop's ``QN`` to the next flop's ``SI``, which the flow's SDC times at the functional period. The figures of the routed lane, as read by sign-off, are these.

==================================  ================================
Figure                              Value
==================================  ================================
mean latency, SS / TT / FF          281 / 207 / 165 ps
skew at the registers, SS           71 ps
port-register skew, SS              32 ps (limit 62.5 ps)
clock-pin slew, TT                  36.8 ps (limit 60 ps)
==================================  ================================

``HOLD_SLACK_MARGIN`` is 12 ps because the flow estimates parasitics and the fast corner there reads hold about 6 ps better than sign-off does after extraction, and because flat timing at the top reads the lane's hold 4 to 6 ps worse than the lane alone. The routed lane keeps +5.4 ps of hold at FF.

Routing and finishing
---------------------

Global routing uses the platform's settings on M2 to M6, with clock nets on M4 to M6, and repairs slew, load, setup and hold with global-route parasitics. ``flow/scripts/supplies.tcl`` connects the supplies of the cells that the repair adds.

After that repair, ``flow/scripts/grt_pre.tcl`` splits every signal net with a load over 240 ps of slew on global-route parasitics (75% of the Liberty limit of 320 ps): its loads are sorted by position into groups of at most 24, each behind a BUFx6f of its own at the group's centre (``flow/scripts/split_loads.tcl``), and the design is legalised and routed again. The lane rebuilt from the frozen RTL had failed sign-off's slew check on 22 to 30 loads of one accumulator net (85 loads, up to 330 ps), whose driver switched in 17 ps but whose routed wire came out slower than the global-route estimate of 276 ps. Repair to the limit itself had left it.

Detailed routing takes about an hour on four threads (from 9,188 markers after the first pass to none after the fifth). The rows are then filled with filler and decap cells, and the GDS is streamed with ``GDS_ALLOW_EMPTY = fake.*``, since the memories have no layout in the kit.

==============================  =================================
Figure                          Value
==============================  =================================
global route usage, overflow    19.5% (36.7% on M2), none
wire length, vias               148 mm, 302,000
router markers                  0
cell area (no fill or taps)     4,008 um2
utilization (cells and macros)  56.2% of the core
standard cells                  28,806, of which 23.6% SLVT
==============================  =================================

Hand-off views
--------------

``make lane-views`` writes the views of the routed lane into ``build/lane/views``. The Liberty views are written by ``flow/scripts/write_views.tcl``, one corner in each OpenROAD session, from the flow's SDC without its driving cells (``spmv_lane.views.sdc``). With several corners loaded, the fast view took the slow corner's clock-to-output. A driving cell on the clock port is counted into every arc of the model. The flow's SDC leaves ``scan_en`` free, so the views hold the arcs of both modes.

The script then writes each clock port's ``min_clock_tree_path`` and ``max_clock_tree_path`` again from ``report_clock_latency -include_internal_latency``, with the derates taken out as in the model's other figures. ``write_timing_model`` picks the earliest and latest sink with a hard block's internal clock latency counted, but writes only the arrival at that block's clock pin. The lane holds no such block, and its models keep their figures (none differs by 0.01 ps or more, on release 1.7's lane at commit 81a2a0e). At the top the latest ``clk`` sink is inside a lane, and the maximum at SS rises from 559.3 ps, the arrival at lane 2's ``clk`` pin, to 839.0 ps. The script stops when the report gives no rise and fall latency for a clock or the model has no clock tree path under the clock's pin. It stopped on a copy of the lane's SDC with a clock added on the data port ``ent_valid``.

================================  ==============================================================
File                              Content
================================  ==============================================================
``spmv_lane.gds``                 layout, memories as empty cells
``spmv_lane.lef``                 abstract, signal pins on M4 and M5, supply pins on M6
``spmv_lane_slow.lib``            timing at SS (0.63 V, 100 C), extracted
``spmv_lane_typical.lib``         timing at TT (0.70 V, 0 C), extracted
``spmv_lane_fast.lib``            timing at FF (0.77 V, 25 C), extracted
``spmv_lane.v``                   final netlist, without fill, decap and taps
``spmv_lane.spef``                parasitics, one set for every corner
``spmv_lane.func.sdc``,           the lane's constraints by mode
``spmv_lane.shift.sdc``
================================  ==============================================================

Sign-off
--------

``make lane-signoff`` runs ``signoff`` on ``signoff/spmv_lane.toml`` into ``build/signoff/spmv_lane``, with ``[power]`` feeding the lane at the 221 crossings of each rail given under Power grid. The lane is tested where it stands, by the top's bench, as ``u_lane0`` to ``u_lane3``.

The lane's recorded sign-off run of release 1.7 (commit ccfddb0, *Release 1.7*) reads as follows:

===============================  ==================================================
Item                             Result
===============================  ==================================================
setup WNS, func, SS / TT / FF    +99.8 / +396.0 / +553.3 ps
hold WNS, func, SS / TT / FF     +18.3 / +13.3 / +6.5 ps
setup WNS, shift, SS             +4,771.0 ps
hold WNS, shift, FF              +6.5 ps
port skew, clock slew            29.1 ps, 34.4 ps
static IR drop                   0.733% VSS, 0.587% VDD
DRC                              no marker beyond stock rules in 36 of 150 windows
routing, LVS                     clean
power, sustained workload        59.2 mW, 47.8 mW of it in the memories
verdict                          SIGNOFF PASS, 28 checks passed
===============================  ==================================================

The DRC check runs the deck's 258 rules on a drawn share of the die's 10 um windows and does not judge the markers of the 16 rules that stock blocks also break (22,683 in the windows drawn). The other windows are not checked by the sign-off run. Further seeds on the same GDS bring the windows checked to the figure given in *DRC window coverage*, with no judged marker.

The memories' timing views are typical only, so every slack that touches them is an estimate. An earlier lane, built before the RTL freeze, read +241 ps of setup at SS and left ``rtl`` open, since synthesis dropped a constant bit of the multiplier's stage-5 carry-save row; the frozen RTL drops that bit itself (*RTL freeze*).

Checks
------

The placement stages add cells after the grid's global connection (port and repair buffers), and ``flow/scripts/supplies.tcl`` connects their supplies again after global placement, repair and detailed placement.

``make ci-lane-place`` runs ``flow/scripts/check_placed.tcl`` on the database of global placement and fails when it fails. It reads the flow's committed SDC afresh and fails on a query that matches nothing, and on any finding of the timer's setup checks (unconstrained endpoints, missing port delays, unclocked registers, loops). It fails on a macro that is not fixed, leaves the core, lies off the manufacturing grid, has a pin off its track, overlaps another or is turned in a way its LEF does not allow, and on a supply pin that is not on a supply net, a supply net without a block pin, or a grid that ``check_power_grid`` finds cut. It also prints the threshold-voltage mix.

``scripts/check_floorplan.py`` then holds the same database to the lane's targets: die and core aspect 1.5 within 2%, starting utilization 52% within 2 points, halos and cut rows of at least 2 um, the macro orientations and places above, every pin on its edge, routing and pins at or below M6, eight balanced chains traced from ``scan_out`` to ``scan_in`` through the netlist, and ``SE`` of every scan flop and clock gate driven by ``scan_en``. It runs in OpenROAD's Python and fails when a database cannot be read.
