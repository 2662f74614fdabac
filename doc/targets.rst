Roding-SpMV target scripts
==========================

Each level of Roding-SpMV is signed off by the ``signoff`` command, which judges timing per level, power, static IR drop per level, layout and function. The targets of *Roding-SpMV implementation plan*, section Budgets, that the command does not measure are held by the scripts below. They read the final databases and netlists of both levels, the chain order written by the scan stitch and the reports of the command, and each takes its inputs as arguments. A script that cannot read an input, finds no figure in a report or meets a line that it cannot parse stops with a message and a non-zero exit, so it never passes on a missing figure.

=====================================  ========================================================  ======================================
Script                                 Reads                                                     Limit
=====================================  ========================================================  ======================================
``scripts/target_slvt.py``             lane and top netlist or database                          SLVT at most 32% of standard cells
``scripts/target_clock_gating.py``     lane and top netlist or database                          at least 85% of flops behind a gate
``scripts/target_idle_power.py``       lane and top netlist, typical SPEF of both                idle at most 15% of full load
``scripts/target_ir_drop.py``          ``report.json`` of the lane and of the top                2.5% per rail, both levels added
``scripts/target_floorplan_top.py``    top database                                              see Floorplan of the top
``scripts/check_no_256x128.py``        final netlist and database of every level                 no ``fakeram_256x128``
``scripts/scan_shift/scan_shift.py``   netlists and ``scan_chains.txt`` of both levels           every chain shifts without error
``scripts/flat_timing.tcl``            netlists, SPEF at each corner, top SDC of each mode       slack at least 0, skew at most 100 ps
=====================================  ========================================================  ======================================

The first two scripts judge each level that is given and, when both are given, the chip, which counts the top once and the lane once for every ``spmv_lane`` instance in the top. A netlist is linked in OpenROAD against the kit's LEF and the run-time macro set, and a top netlist also needs the lane abstract (``--lane-lef``).

SLVT share
----------

Instances of ``*_ASAP7_75t_SL`` are counted over all instances of standard cells. Tap, fill and decap cells are left out, as are the memories and the lanes.

Clock-gated flops
-----------------

From the clock pin of every flop (``DFF*``, ``SDF*``, ``ASYNC_DFF*``) the script walks back through buffers and inverters. The flop is gated when the walk meets an ``ICG`` cell and ungated when it reaches an input port. Any other cell in a clock path stops the script, because a clock through logic cannot be judged this way. At the chip every flop of a lane whose ``clk`` pin sits behind a root gate counts as gated, and a lane keeps its own share otherwise.

Idle to full-load power
-----------------------

The workload run of ``tb/spmv_tb.sv`` is simulated in Verilator on the netlists of both levels, with the lane netlist under each ``u_laneK``. The bench prints ``load_start_ns``, ``load_end_ns``, ``idle_start_ns`` and ``idle_end_ns``. A harness of the script instantiates the bench unchanged and dumps a VCD of ``dut`` over one window, so the simulation runs three times: once for the figures and ``BENCH PASS``, and once for each window. OpenSTA reads each VCD at the typical corner with the functional SDC and the SPEF, and takes the activity over the span of the dump. The standard-cell power is the total of ``report_power`` less its macro and pad rows. The dump must give the activity of at least 95% of the pins, and with parasitics every driver must be annotated.

The dump also holds the real variables of the harness and the bench, whose value changes are taken out, since ``read_vcd`` stops on a real value that is not a whole number. The SPEF files are read as in flat timing below, and only drivers with loads must have parasitics.

The kit's combinational models are used in all three flavours. Its flop models are tables that Verilator evaluates apart from the clock tree, and a flop behind buffers or a gate then takes the new value of the flop before it. The script therefore writes edge-triggered models of the flops and of the clock gate that the netlists use.

IR drop per rail
----------------

The ``ir`` check of ``signoff`` reports the worst static drop of each supply net as an item ``drop/NET``. The script adds the lane's figure and the top's for each net and holds the sum to 2.5%. An item whose text does not start with a figure, such as that of a check that could not run, stops the script.

Floorplan of the top
--------------------

``scripts/check_floorplan.py`` holds the placed lane to its outline, macros, pins and chains. The top script reads the top's database and checks the following:

- die and core aspect 2:1, tall, within 2%, and the lane abstract 1.5:1, wide, within 2%,
- ``u_lane0`` to ``u_lane3`` of ``spmv_lane``, R0, at one x, in that order from the south,
- every channel between two lanes open and at most 12 um,
- every signal pin on its edge, with ``s_nz_*`` and ``s_vec_*`` west, ``m_res_*``, ``clk`` and ``rst_n`` east, ``reg_*`` south and ``scan_*`` north,
- the bits of record slot j (``s_nz_tdata`` and ``s_nz_tkeep``) beside ``u_laneJ``, or in the half of a channel next to it.

Scan shift
----------

``scan_shift.py`` simulates a netlist in Icarus with ``scan_en`` high, every other input low, the resets released and both clocks on one 10 ns clock. Chains 0 to 7 of a level come from its ``scan_chains.txt``. At the top, lane k adds chains 8k+8 to 8k+15, so the top is simulated with four copies of the lane netlist. Every chain takes random bits for twice the length of the longest chain, and after k edges ``scan_out`` must equal the bit that entered at edge k minus the chain length, inverted when the length is odd. An unknown output counts as an error.

The kit's Verilog models are read at run time and copied once for each flavour. The copy delays ``QN`` of every flop by 50 ps, because zero-delay flops race a clock that reaches them through buffers and gates in simulation.

Flat timing
-----------

``flat_timing.tcl`` starts itself again in OpenSTA once for each mode (``func``, ``shift``) and corner (SS, TT, FF). Each session reads the kit's Liberty files of the corner and the memories' views, links the lane netlist under the top, reads the lane SPEF with ``-path u_laneK`` for each lane and the top SPEF, sources ``constraints/spmv_top.MODE.sdc``, propagates the clocks and times with the SDC's OCV derates. The SDC counts its port delays from the register nearest the mean clock arrival (``at_mean_arrival``), which at the top, where the lanes and memories are blocks, is taken over the top's own registers. Read flat, the lanes' flops would join that mean (678.0 ps against 649.0 ps at SS on release 1.1), so the session reads the SDC with ``at_mean_arrival`` replaced by its own ``top_mean_arrival``, which leaves the pins inside the lanes and the memories' clock pins out and prints both means and the register chosen. The port budgets are then those of the top's sign-off, and the session fails unless the SDC has exactly the two calls, for ``clk`` and ``reg_clk``. The scene passes when the worst setup and hold slack are at least 0 and the skew of ``clk`` is at most 100 ps. Every session also writes the worst setup and hold path through each group of lane pins (entries, vector, partials, control, scan), inputs and outputs apart, to ``MODE.CORNER.lane_ports.rpt``. That report is not judged. It is the flat side of a comparison with the top's sign-off against the lane's timing view.

Parasitics
~~~~~~~~~~

The sign-off runs write flat names with slashes and ``|`` as the SPEF divider, while the netlists hold those names as escaped identifiers, so each session reads a copy of each SPEF with the slashes of its name map escaped and ``/`` as the divider. A driver with no load (an unread input, a memory's unused read bit, a tree's dummy load) has no net in the SPEF. The session fails when any driver that has a load is left without parasitics, in whole or in part.

OpenSTA files the parasitics of a net under its net at the top. A net across a lane pin has one half in each level's file, and the half read last replaces the other, which leaves the pins on the other level without wire (the driver of a lane output, the loads of a lane input). ``scripts/parasitics.tcl`` therefore writes each of these nets whole into a SPEF file of its own, the lane's half joined to the top's at the lane pin, and the session reads it after both levels' files. Coupling capacitance of these nets goes to ground at the net's own node, as ``read_spef`` does by default. The session fails unless every lane pin with a net inside the lane is joined exactly once (1,216 pins on the routed design).

Skew
~~~~

The skew is the spread, largest minus smallest, of the arrival of the rising edge of ``clk`` over every register and memory clock pin that ``clk`` reaches in both levels, the lanes' own included. Clock gates pass the clock on, so they count as part of the tree and not as sinks, and the ``reg_clk`` registers are left out. The derates are removed before the arrivals are read, after the slack has been taken, so that the figure is the spread of the tree itself. A sink reached through an inversion is taken at the transition that the rising edge causes.

The session fails when a memory has no clock pin among the sinks, when a sink is reached by both clocks, or when a sink has no arrival. It prints the ten earliest and ten latest sinks with their arrivals, and writes every sink to ``MODE.CORNER.sinks.rpt``. The table also gives OpenSTA's path-based setup and hold skew of ``clk``, without the clock uncertainty that its report adds, for information only. Its worst pair ends at a root clock gate, which stands at the root by design.

Workarounds
~~~~~~~~~~~

The kit's clock gate has a falling arc whose condition disables the default arc when ``SE`` is held at 1, so the ``shift`` mode would see no rising edge behind a gate, and the session reads a copy of the sequential Liberty file without that condition. ``report_clock_skew -clocks`` fails in the installed OpenSTA, so the command under it is called for ``clk`` directly.

Seen to fail
------------

Each script was run once on a bad input and stopped with a failure.

=====================================  ============================================================  ======================================================
Script                                 Bad input                                                     Result
=====================================  ============================================================  ======================================================
``target_slvt.py``                     ``--lane tests/cases/targets/slvt_over.v``                    SLVT 2 of 3 standard cells, 66.7%
``target_clock_gating.py``             ``--lane tests/cases/targets/gating_clock_through_logic.v``   a clock net driven by a NAND, which it cannot judge
``target_ir_drop.py``                  ``tests/cases/targets/ir_not_run.json`` for both levels       cannot read ``drop/VDD``
``target_floorplan_top.py``            the lane's ``3_place.odb`` given as the top                   the database holds ``spmv_lane``
``scan_shift.py``                      ``tests/cases/targets/scan_broken_lane.v`` and its chains     chain 5 wrong after 3 shifts
``flat_timing.tcl``                    a SPEF pattern that names no file                             cannot read the SPEF
``flat_timing.tcl``                    ``tests/cases/flat_skew/run.sh``                              sink skew 883.7 ps at SS in ``func``, ten latest in lane 1
``flat_timing.tcl``                    ``tests/cases/flat_join/run.sh``                              lane pin ``u_lane1/part_value[59]`` has no net inside
``target_idle_power.py``               ``tests/cases/targets/slvt_over.v`` given as the top          Verilator finds no ``spmv_top``
=====================================  ============================================================  ======================================================

``scan_broken_lane.v`` is a lane of eight chains of two flops, in which the second flop of chain 5 shifts in a constant.

The two flat timing cases make their bad input from the routed results at test time and run the script on it at SS in ``func``. Each passes only when the script fails for the expected reason, and each takes the build folder as its argument (default ``build``). ``slow_lane_clock.tcl`` copies the top netlist with the nine buffers between ``u_gate_lane1`` and the ``clk`` pin of ``u_lane1`` changed to ``HB4xp67_ASAP7_75t_R``. The pins keep their names, so the sign-off SPEF files still fit the copy, and lane 1's sinks arrive about 680 ps late. ``drop_port_net.tcl`` copies the lane's SPEF without the net on ``part_value[59]``.

Runs on the placed databases
----------------------------

The scripts were run on the placed databases of both levels (``3_place.odb``, with the netlists written from them), before clock tree synthesis and routing.

=====================  ==========================================================  ==================================
Script                 Figures                                                     Verdict
=====================  ==========================================================  ==================================
SLVT share             lane 26.2%, top 16.9%, chip 24.0%                           pass
clock-gated flops      lane 90.5%, top 97.2%, chip 98.9%                           pass
idle power             0.935 mW idle, 70.08 mW at full load, 1.3%                  pass, without SPEF or clock tree
floorplan of the top   die 223.56 x 447.12 um, channels 11.84 to 11.89 um          pass
scan shift             lane 8 chains of 394 to 395, top 40 chains of 394 to 936    pass
flat timing            skew 1.8 to 4.6 ns with no clock tree                       fail, as expected before the tree
IR drop                no report of the ``ir`` check yet                           not run
=====================  ==========================================================  ==================================

The lane's synthesized netlist holds 32.3% SLVT, which placement brings down to 26.2%. Flat timing has not yet been run with SPEF, and the idle power has not yet been measured with parasitics and a clock tree, which adds the trunk up to the root gates to the idle figure.

Runs on the routed databases
----------------------------

On release 1.7's final layouts (the lane of its recorded sign-off run at ccfddb0 and the top of its third ECO round at ae8d603), ``make -k targets`` gave the figures below, with both recorded sign-off runs' reports and SPEF files (*Release 1.7*). The SS idle figure is from ``make idle-power-ss`` at commit dd555f5 on the same build.

=====================  ===================================================================  ==========================
Script                 Figures                                                              Verdict
=====================  ===================================================================  ==========================
no 256x128             none in either netlist or database                                   pass
SLVT share             lane 24.8%, top 10.4%, chip 20.2%                                    pass
clock-gated flops      lane 90.5%, top 96.5%, chip 98.7%                                    pass
floorplan of the top   die 216.00 x 432.00 um, channels 11.88 um, 858 pins on their edges   pass
scan shift             lane 8 chains of 394 to 395, top 40 chains of 78 to 1,065            pass
IR drop                VDD 2.066%, VSS 2.342% (lane plus top)                               pass
flat timing            setup +5.6 ps at SS, hold +2.9 ps at FF, sink skew 96.2, 85.2 and    pass
                       78.0 ps at SS, TT and FF
idle power             3.271 mW idle, 92.428 mW at full load, 3.5% at TT, 8.8% at SS        pass
=====================  ===================================================================  ==========================

The first run on routed databases was ``make -k targets`` on the routed lane and the top at commit f2b116f after its ECO, with both sign-off runs' reports and SPEF files:

=====================  ===================================================================  ==========================
Script                 Figures                                                              Verdict
=====================  ===================================================================  ==========================
no 256x128             none in either netlist or database                                   pass
SLVT share             lane 23.3%, top 11.2%, chip 19.5%                                    pass
clock-gated flops      lane 90.5%, top 96.9%, chip 98.8%                                    pass
floorplan of the top   die 216.00 x 432.00 um, channels 11.88 um, 858 pins on their edges   pass
scan shift             lane 8 chains of 394 to 395, top 40 chains of 39 to 1,065            pass
IR drop                VDD 1.867%, VSS 2.182% (lane plus top)                                pass
flat timing            setup -5.4 ps, hold -3.8 ps, sink skew 483.3 ps at SS in func;       fail
                       hold -18.6 ps at FF; hold -16.6 ps at SS in shift
idle power             3.066 mW idle, 82.641 mW at full load, 3.7% at TT                    pass
=====================  ===================================================================  ==========================

Flat timing first read -40.0 ps of hold and 600.5 ps of skew at SS. The hold came mostly from the wire lost on the nets across the lane pins, and the skew was OpenSTA's setup skew of ``clk``, whose worst pair ends at a root clock gate. With the nets joined and the skew taken over the sinks, it fails in every mode and corner on the skew (235.9 to 297.8 ps), on hold at SS (-11.9 ps, the partial outputs) and FF (-9.7 ps, lane 3's entry inputs) and on setup at SS in ``func`` (-20.0 ps, as in the top's sign-off). The comparison with the lane's timing view is in *Flat timing against the lane's timing view*. On the top at f2b116f, with 20 ps more hold margin on lane paths at the top, flat hold equals the top's own sign-off figures, and the skew (483.3 ps at SS) is set by the top's clock trees (*Top clock trunk through the channel*). Flat timing stands as a miss in the README. On release 1.3, after the top's sink groups were levelled, it meets setup and hold at every corner in both modes and reads a sink skew of 125.6, 115.0 and 108.2 ps at SS, TT and FF (*Release 1.3*). On release 1.4, with repeaters on the input buffer's memory clock nets, it passes in both modes at every corner: setup +4.3 ps at SS, hold +0.7 ps at FF and a sink skew of 92.6, 80.0 and 75.7 ps at SS, TT and FF (*Release 1.4*). On release 1.5, with the trunks and the lanes' clock repeaters on the double-spacing rule, it passes again: setup +4.4 ps at SS, hold +0.7 ps at FF and a sink skew of 86.8, 80.6 and 78.9 ps (*Release 1.5*). On release 1.6, after the functional ECO, it passes with setup +4.4 ps at SS, hold +0.7 ps at FF and a sink skew of 87.1, 80.6 and 78.9 ps (*Release 1.6*).

The idle-power script first stopped on the routed netlists: it read the SPEF files as they are, which left 137,844 drivers unannotated, and OpenSTA's ``read_vcd`` then failed with ``stoll`` on a real value of the harness (the load window starts at 403.8 ns). It now reads the SPEF files as ``flat_timing.tcl`` does (``scripts/parasitics.tcl``) and takes the real variables' value changes out of each dump.
