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
``make top-cts``        clock trunks, tree, branch levelling, setup and hold repair         ``4_cts.odb``
``make top-route``      global route, slew and setup repair, branch levelling, hold        ``5_route.odb``
                        chains, detailed route
``make top-final``      fill, extraction, GDS merged with the lane's GDS                   ``6_final.gds``
``make top-eco``        two ECO rounds: repairs routed again, then flavour swaps           ``eco/6_final.gds``
``make top-skew``       third ECO round: clock leaf buffers of early sinks a flavour       ``skew/6_final.gds``
                        slower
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

``flow/top/pdn.tcl`` builds the grid of the lane up to M6 and three layers above it. The bumps stand in a 50 um array for each rail, VSS offset by 25 um in both directions. Each bump column is served by a group of six M9 straps, and sign-off feeds each bump at four points along each strap of its group under the 16 um pad (``make top-power-sources`` copies the points into ``signoff/spmv_top.toml``).

======  ==========================  ========  ========  ================================
Layer   Use                         Width um  Pitch um  Grid
======  ==========================  ========  ========  ================================
M1, M2  rails                       0.018     0.54      core
M5      straps                      0.12      2.7       core; 0.54 over the memories
M6      straps                      0.576     5.4       core
M7      straps, the lanes' feeds    0.544     10.8      core, joined to the lanes' M6; 5.4 over the lanes and memories after the ECO
M8      sideways to the M9 straps   2.0       6.0       core
M9      six under each bump column  2.0       3.04      core, groups 50 um apart; eight after the ECO
======  ==========================  ========  ========  ================================

M8 takes its widest straps, since each strip draws one of its rails up to 45 um sideways. M8 and M9 may be at most 2 um wide and then need 1 um of spacing, so the 12 um of M9 under each bump column is split into six straps on a pitch that is a multiple of the 80 nm track grid. The vias above M6 have wider cut pitches than pdngen's default, which would break the cut spacing of V6 and V7 and the via arrays of V8.

The first ECO round adds straps to the routed top before it changes any cell (``flow/top/grid_eco.tcl``), so that its routing sees them:

- M9: one more strap of its rail on each side of every group, a VDD strap over the east strip's result memories (beside the part of a fifth VDD group that the die holds), and a VSS strap west of the first VDD group, over the input buffer. Each is joined to every M8 strap of its rail.
- M7: a strap of the other rail 2.688 um east of each M7 strap over a lane or a memory, so each rail's straps there stand 5.4 um apart. A new strap is cut round every signal wire on M7, and a piece is kept where it joins an M8 strap and an M6 wire of its rail (a lane's pin, or the grid's M6 strap across a memory).

The top routes no signal above M7, so the M8 and M9 additions touch no routed net. Over the lanes M7 carries the top's north-south signals, which the pieces leave alone. The sustained workload keeps the lanes near full load, and before these straps the routed top dropped 13.3 mV on VSS at the lanes' pins and 12.7 mV on VDD at the result memories, against 11.9 mV. ``scripts/probes/ir_grid.tcl`` solves one rail of the grid with the per-instance power of a sign-off power run, on a placed or routed database, and reads the sign-off's figures on that top. With one layer group's resistance near zero at a time it put the VSS drop at the lanes 4.5 mV in M8 and V7, 3.3 mV in M7 and V6 and 2.0 mV in M9 and V8. Over a result memory the cells beside it read 2.3 mV less drop than the memory, which had a single VDD strap of M7.

Clock tree
----------

``flow/top/cts_pre.tcl`` fixes the nine root gates in their fence, puts repeaters every 40 um on the net from each lane gate to its lane's ``clk`` pin, and holds the memories' clock pins off the tree, as in the lane. ``flow/top/clock_trunk.tcl`` then builds the trunks, so that no clock net is drawn across a lane:

1. Loads west of the lane column's middle leave the east strip on trunks of BUFx12 repeaters, at most 40 um apart, in the channel between lanes 1 and 2: one trunk for the stream input registers and the clock gates in front of them, one for the other free registers, and one for each unit gate with loads in the west strip.
2. The free loads in the east strip and the south margin go behind a head buffer beside the root gates, so that the port's net drives only the root gates and the heads.

The builder grows a tree below each trunk's last repeater, each head and each gate, and skips the trunks' one-load nets. ``flow/top/cts_post.tcl`` then buffers clock wires over 60 um and levels the branches with ``flow/top/clock_align.tcl``. A branch is a root gate or a head with everything below it. A lane's flops count at its ``clk`` pin plus the mean of its timing view's shortest and longest insertion delay. Each branch gets delay buffers ahead of its head until its mean is within 10 ps of the latest branch, and the stream input registers stand 25 ps ahead, since their input delays count from the flops' mean with no minimum. The unit gates therefore see their clock one tree depth ahead of their flops. The shared step (``flow/scripts/cts_post.tcl``) hangs the memories on the register tree, each on a buffer of its own beside the nearest leaf of its tree. For the input buffer's columns in the west strip that leaf lies 63 to 187 um from the pin, and the pin's 24 fF at the end of that wire gave up to 148 ps of wire delay and 352 ps of slew at SS on release 1.3. At the top the shared 40 um wire repair is replaced by repeaters on those nets alone, on the line from the buffer to the pin, the last beside the pin, with no stretch over 40 um (34 repeaters on ten pins). The step then reads the SDC again and repairs setup and hold at both corners, with up to 40% new buffers. Pins still under the hold margin get chains of buffers of their own (``flow/top/hold_mend.tcl``). Paths into and out of a lane take 20 ps more margin there, since the lane's timing view is optimistic for hold at its ports (*Flat timing against the lane's timing view*).

The branch means leave the flat spread of ``clk`` wide, because the builder's leaves spread around each mean, single flops on a trunk's taps come hundreds of ps early, and the register port's far end and one of the input buffer's memories come late. Before the repair, ``level_sinks`` in ``flow/top/clock_align.tcl`` therefore moves every group of sinks into one window at both corners. A group is the top's registers and memory clock pins on one clock net, or one lane, whose flops span its ``clk`` pin arrival plus its timing view's shortest to longest insertion delay. The window ends at the latest sink and is 85 ps wide, the 100 ps skew target less 15 ps for routing. Each branch head first gets the buffers that every group below it needs, and then each group gets delay buffers of its own between its net and its pins, placed beside the pins and inside their fence, up to four a round, until no buffer brings a group nearer the window. The arrivals are read without the SDC's derates, as the flat skew is. The step repeats after global routing, once the branches are levelled again, and in the ECO's first round on the extracted parasitics, with a 15 ps margin as well (``flow/top/port_level.tcl``): flat timing reads the lanes' latest flops about 5 ps later than their timing view gives, since the view's insertion delay does not follow the slew at the ``clk`` pin. There every group is judged once, before any buffer goes in, since the ECO times its new nets without wire. Each stage prints the estimated spread (``clock: slow sinks ...``), and ``scripts/probes/sink_spread.tcl`` prints it for any saved stage.

Routing
-------

``flow/top/grt_pre.tcl`` takes the builder's double-spacing rule (default width, twice the spacing) off the 457 nets of its trees, because the incremental router gave it up one net at a time after the repair, about seven minutes a net, in the register port's margin. It then gives the same rule back to the 44 nets above the trees: the trunks through the channels (``clktrunk_*_net``) and the repeaters from the lane gates to the lanes' ``clk`` pins (``clknet_u_laneK_N``). On these nets global routing did not stall, and detailed routing ended clean (*Top clock trunk through the channel*, section *Trunk spacing rule trial*). Double width is not possible on M4 to M7: their width tables in the technology LEF allow 0.024 um and then 0.12 um on M4 and M5, and 0.032 um and then 0.16 um on M6 and M7. Up to commit 51de83b the hook created a double rule of its own for the trunks, in a form that ``create_ndr`` rejects (ODB-1009), so that rule never applied. Clock nets route on M4 to M7 and signals on M2 to M7.

The global router blocks every routing layer over a hard macro (LEF class BLOCK), whatever the macro's obstructions say, so up to release 1.0 no net crossed a lane: M7 over the lanes carried 3 of 384 signal segments, and nets between channels went round the lanes through the east and west strips on M2 to M5 (*Routing over the lanes*). The lane's abstract obstructs M1 to M6 only. ``flow/top/route_over_lanes.tcl`` wraps ``global_route`` so that the lane master is a core cell while the global router runs and a block for everything else (pin access, legalisation, detailed routing and the written database); the router then takes M7 over the lanes and still honours the obstructions below it. A global-routing cell that straddles a lane's west or east edge keeps the capacity of its sliver outside the lane on M2 to M6, and the router ran M7 up such columns and dropped to M2 in the sliver, too narrow for detailed routing; so M7 is taken out of the cells within 0.9 um of those edges. The ECO sources the same script. After global routing:

1. slews are repaired with a margin of 20% (``SLEW_MARGIN``), and nets whose loads read over 240 ps are split into groups behind buffers of their own, as in the lane;
2. setup is repaired by the stock repair and routed incrementally;
3. the branches are levelled again on global-route parasitics, first taking delay buffers out of branches that came more than 30 ps late;
4. pins under a hold margin of 10 ps (30 ps on lane paths) get chains of buffers, and the design is legalised and routed again in full.

Port buffers and lane outputs
-----------------------------

``flow/top/port_buffers.tcl`` runs after global placement. The placer pulls a port's buffer to its one load, which left the port's driver or a lane's output to drive up to 110 um of wire, 516 ps of slew at the slow corner on the north scan ports whose lanes' scan pins face south. Each port buffer goes back beside its pin, and each lane output whose loads lie over 20 um away gets a buffer beside the pin, so that repair can size and split the long wire. The placement's timing-driven repair also takes some port buffers out and puts a buffer at the far end instead (``scan_in[18]``, 486 ps at the slow corner on the top at f2b116f), so every input port, the clock ports aside, whose nearest load lies over 20 um from its pin gets a buffer beside the pin as well.

ECO
---

``make top-eco`` runs ``flow/scripts/eco.tcl`` in two rounds. Each round copies its input's final database, extracted parasitics and SDC into a flow variant of its own, runs the script there with the parasitics read for both corners, and then runs the variant's final report and GDS steps. The flow's own extraction read the same slews as sign-off's on the top at f2b116f (486.3 ps at ``wire3379/A`` in both), so the ECO judges slews on it as well as timing.

The first round (variant ``eco1``, from the base) changes cells and routes again. In order:

- clock pins: each driver of a clock pin over 54 ps at the slow corner takes the next stronger buffer, up to BUFx24; a clock net still slow, with four loads or more, has its loads split by position into two groups behind BUFx12f buffers of their own. Sign-off's limit is 60 ps at TT, and the wire-bound slews of the top read the same at SS;
- sink groups (``flow/top/port_level.tcl``): every group of the top's sinks and every lane is levelled again into the window of the flat clock skew, on the extracted parasitics, with a 15 ps margin and in one round (section Clock tree). Detailed routing had moved the spread from 89.9 to 135.7 ps at SS on the first routed trial;
- port registers (``flow/top/port_level.tcl``): the flops on paths from and to the data ports (650 on release 1.0) are compared at the slow corner, where their arrivals spread most, and every one more than 50 ps (``TOP_ECO_PORT_SPAN``) before the latest gets BUFx12 delay buffers ahead of its clock pin until it is within the span. The flops of one clock net share each buffer, in steps, and a flop whose own paths out have less setup slack than a step plus 10 ps keeps its clock. Sign-off holds these registers within 62.5 ps of their mean at every corner;
- data pins: each driver of a pin over 90% of the Liberty limit takes the next stronger buffer or inverter, a port gets a buffer beside its pin, and a net still slow has its loads split into groups of at most 12 behind BUFx12f buffers (``flow/scripts/split_loads.tcl``). A net still slow after that is long, such as one whose ends lie on either side of a lane and which goes round it through a channel: it gets a BUFx12f repeater halfway between its driver and its loads' centre, moved 2 um outside any hard macro that the point would fall on, in up to two rounds;
- hold: each register data pin or macro input under the round's hold margin (15 ps in the first round, since its routing moved hold from the 10 ps aimed at to -11.5 ps at FF in release 1.0, and 5 ps in the second) takes a slower threshold-voltage flavour (SLVT to LVT to RVT) on the cells of its shortest path, one cell at a time, the launching flop last, while its setup slack stays over 12 ps, the design's worst setup slack does not fall, and no load of the cell goes over 98% of the slew limit;
- setup: each path under 2 ps takes faster flavours, then larger drives of the same function, one cell at a time, while the pin's slack rises, the worst setup slack does not fall and its hold stays over the margin;
- hold left: each pin still under the margin gets BUFx2 delay buffers beside it, one at a time, while its setup slack keeps 42 ps.

Every edit is timed on the extracted parasitics of the nets that stay; new nets read without wire, which the margins cover. The cells that the ECO did not add or resize are locked, the others keep a site free on each side and are legalised, and the nets on them are routed globally again. Detailed routing then starts again from the global routes of every net. With the old wires kept, the router had worked through the whole design anyway and stopped on a scan enable pin without an access point (DRT-1231) on a net that the ECO had not touched, so this round takes about as long as the first detailed routing (46 minutes on eight threads).

The new routes move the parasitics that the first round's edits were timed on. The second round (variant ``eco``, from ``eco1``) changes no footprint and leaves the wires as they are: drivers of pins over 98% of the slew limit take a faster flavour while the worst hold slack does not fall, and the hold and setup swaps run again, the hold swaps in passes until one changes nothing. An endpoint still under the margin then has the buffers and inverters on its clocks stepped, from the flop back: those on the capture clock to a faster flavour, those on the launching flop's clock to a slower one. A cell is taken only while it clocks at most 16 registers and no clock gate or macro, and a step stays only if the endpoint gains, the worst setup and hold slack over all paths do not fall under zero, every pin of the registers it clocks keeps its hold over the margin and its setup over the setup margin plus 10 ps (or what it had), and no port register among them moves further from the port registers' mean than it was or than 25 ps at either corner (``flow/top/port_registers.tcl``, given as ``ECO_PORT_TCL``). The clock steps read the worst slack from the paths, since the timer's running figure went stale after a clock buffer's flavour changed (*Top ECO*, section Second round: repeated swaps and clock steps).

The first round levels the sinks before it routes again, and its routing moves them by several ps. A third round (``flow/top/skew_eco.tcl``, variant ``skew`` from ``eco``, ``make top-skew``) takes every clock leaf buffer that drives a top sink earlier than the first round's window floor at SS (the lanes' latest estimate less 85 ps) and swaps it one flavour slower, earliest first, keeping a swap only while the worst setup and hold slack stay over the ECO margins. It changes no footprint and no wire. Sign-off, the views and the target scripts read the variant ``skew``. Its makefile (``flow/top/skew.mk``) stands apart from ``flow/top/top.mk`` because ``top.mk`` is an input of the first round.

Functional ECO
--------------

A change of function after sign-off can be made on the routed top without moving a placed cell. Release 1.6 adds ``ERROR.NONFINITE`` this way (``eco/nonfinite/rtl.patch``) to release 1.5's routed top. Release 1.7 holds that change in ``rtl/`` and builds the top from it, and its sign-off, views and target scripts read the variant ``skew``. The ECO's files stay in the tree outside the build, since the Makefile no longer includes ``flow/top/func.mk``, and they run as they stand at commit 9bba34e. There ``rtl/`` stays release 1.5's, so that ``make top-eco`` rebuilds its final database, and the change is a patch that ``make eco-rtl`` applies to a copy in ``build/eco/rtl``, which the bench, both sign-off configurations and the ECO's synthesis read. The steps at that commit are:

1. ``make top-func-synth`` synthesises the patched RTL with the flow's own script, settings and lane views (variant ``func1``). Its netlist is the one that sign-off's equivalence check compares with.
2. The patch (``flow/top/eco_patch.py``). Both synthesised netlists are flattened by Yosys against the cells' Liberty, and the start database's cell names are listed. Every register and macro of the new netlist is matched with the old one by name (clock gates, which synthesis names by number, are followed as part of each register's clock) and its next state is simulated in both, over 4,096 random patterns of the registers' outputs and the ports, a quarter of them biased towards ones and a quarter towards zeros so that wide AND terms such as an exponent of all ones are exercised. A register with a different next state, or one that is new, is part of the patch with its data cone, copied from the new netlist back to registers, ports and gates that already compute the same logic in the start database (matched by structure, buffers aside). A change of a clock, a clock enable, a set or reset, a macro input or an output port stops the script, since the patch does not handle it. The script writes ``build/top/func_patch/patch.tcl``. For release 1.6 it finds one new register (``u_collect/u_output/nonfinite_sent``) and one changed register (``u_regport/u_core/error_flags[3]``); ``read_data[3]`` already read ``error_flags[3]`` at address 0x08, so its next state does not change.
3. The patch round (``flow/top/eco_func.tcl``, variant ``func1``) loads release 1.5's final top and adds the patch's cells and nets. New flops are scan flops (``SDFH``) on the clock net and scan enable net of a named register of the same clock and enable, given in ``FUNC_CLOCKS``: ``nonfinite_sent`` samples ``m_res_tready`` like ``row_sent`` and takes ``row_sent``'s levelled clock net. Each new flop is appended to the core-clock chain (0 to 6, never chain 7, which holds only ``reg_clk`` flops) with the fewest flops and the shortest detour, and the chain order is written for the scan shift test. The flop takes over the chain's path to its ``scan_out`` port back through buffers that drive nothing else; a buffer that also drives functional loads stays on the old flop, since a trial that moved one fed the new flop's output into the collector's receive buffer and sign-off's equivalence check failed on ``u_collect.sum_share[30]``. The gates that drove only the changed registers' old data inputs are removed, back through gates with no other load.
4. New cells start at the centre of the placed pins on their nets and are legalised with every start cell locked. The patch's register-port cells, and any new cell placed inside the register port's exclusive fence, join the fence's group first. Long patch nets get BUFx4 repeaters halfway between driver and loads, judged on placement parasitics at 80% of the slew limit, and on a start net only the patch's own loads go behind one. The patch's endpoints (the changed data inputs, the new flops' data and scan inputs) get BUFx2 delay buffers where their hold slack is under 15 ps (``TOP_FUNC_HOLD_MARGIN``).
5. Fill is taken out while the patch is placed and put in again over the whole die, because ``filler_placement`` fills every gap as if no filler stood there: start fillers put back beside it overlapped the new ones on a trial. Only the nets on patch cells and on pins that changed are unwired and routed again; the other nets keep their wires.
6. The base's second ECO round (``flow/scripts/eco.tcl`` without routing, variant ``func``) runs on the extracted result: flavour swaps for slew, hold and setup and the clock steps, which move no cell. Sign-off, the views and the target scripts read the variant ``func``.

At that commit, sign-off's ``[frozen]`` check compares the final top with release 1.5's (``build/top/results/asap7/spmv_top/eco/6_final.odb``): placement, pins, pin order, outline and clock tree, with the new flop and the removed gates excepted; added cells and fill do not count as changes of placement. ``build/top/results/asap7/spmv_top/func1/changes.txt`` lists every added and removed cell.

The figures of the routed top are in *Runs* and in the README.
