Roding-SpMV integration notes
=============================

The engine is delivered as the hardened block ``spmv_top`` (216.00 x 432.00 um), which contains four copies of the hardened partition ``spmv_lane`` (140.94 x 93.96 um). The accelerator places 32 engines beside its HBM stacks. These notes give what the chip level needs to place, feed, clock, reset, test and time one engine. The ports and their protocol are specified in *Roding-SpMV interface*.

Both levels are signed off: on release 1.7 (commit ae8d603) the lane's and the top's recorded sign-off runs end SIGNOFF PASS, with ``signoff run --release`` too, and the project's target scripts, flat timing across both levels and the scan flush included, pass (*Release 1.7*). Both levels are built from ``rtl/`` in one run of the flow, and the top is finished by three scripted ECO rounds on its routed database. Their DRC checks cover a drawn share of each die's 10 um windows: the lane's sign-off run and seeds 1 to 25 checked 113 of its 150 windows, and the top's sign-off run and seeds 1 to 4 checked 402 of its 968 (*DRC window coverage*). Every figure below names the run that gave it.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff`` and writes ``manifest.txt`` there, one line per file with its sha256 checksum, its size in bytes, its name and its source. It rebuilds nothing. The views and both sign-off runs must be made first (``make lane-views``, ``make lane-signoff``, ``make top-views``, ``make top-signoff``), and the sources are read through the Makefile's ``LANE_RESULTS``, ``LANE_VIEWS``, ``LANE_SIGNOFF``, ``TOP_RESULTS``, ``TOP_VIEWS`` and ``TOP_SIGNOFF``.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File (NAME is ``spmv_lane`` or ``spmv_top``)
     - Source
     - Use
   * - ``NAME.gds``
     - the flow's ``6_final.gds``
     - layout, with the lanes' GDS merged into the top's
   * - ``NAME.lef``
     - abstract written from the final layout
     - placement, pins and blockages
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing models written by ``make lane-views`` and ``make top-views``, one corner per OpenROAD session
     - the block as a cell at SS, TT and FF
   * - ``NAME.v``
     - the flow's ``6_final.v``
     - gate-level simulation, equivalence and flat timing
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - the sign-off run's extraction (``parasitics/CORNER.spef``)
     - flat timing and power with the netlist
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - ``constraints/``
     - the constraints of each mode, as signed off
   * - ``NAME.signoff.json``
     - the sign-off run's ``report.json``
     - the level's verdict, figures and checks

The target stops with a list when any of these files is missing. It also stops when the GDS or an SDC file differs from the one that the level's sign-off run judged (the sha256 recorded in its ``report.json``), and when the lane's GDS, LEF or Liberty files differ from those that the top was signed off against. The netlist is not compared, because the sign-off record holds the database and GDS but not the netlist written beside them.

Each timing model is written from an SDC without ``set_driving_cell``, in a session that loads one corner only. With several corners loaded, the fast model takes the slow clock-to-output delays, which hides hold misses at the level above. The SRAM models are typical only, so every timing figure that rests on a macro is an estimate.

``make handoff`` was first run at commit d4e7507 and wrote 24 files and the manifest. On the release build it stopped, because it took the top's GDS as the base variant's while sign-off had judged the ECO's; the script now takes the variant from the results folder, and on the release build of d902eda it wrote 24 files and the manifest (top verdict OPEN), as it did on release 1.1's build of c53b1df (top verdict FAIL, from the run that still listed two pending rows with no miss under them). On release 1.7's build, at commit 1f8c38c, it wrote 24 files and the manifest with both verdicts PASS, the top's views from the third ECO round's results. It was seen to fail on three bad inputs:

=========================================================  ==============================================================
Bad input                                                  Result
=========================================================  ==============================================================
``LANE_SIGNOFF`` set to a folder that does not exist       missing views: its three SPEF files and ``report.json``
``TOP_SIGNOFF`` set to the lane's sign-off run             the report records no input ending in ``spmv_top/eco/6_final.gds``
a copy of the lane views with a comment line added to the  the top was signed off against another ``spmv_lane_SS.lib``
slow Liberty file
=========================================================  ==============================================================

Two weaknesses of the present views must be known at the chip level:

- The sign-off runs extract one set of parasitics, so the three SPEF files of each level are identical (release 1.7: lane sha256 ``ad973e56``, top ``dbb04e77``). Wire resistance and capacitance are not scaled by corner.
- The top's LEF gives its VDD and VSS pins only as 0.04 um strips where the M9 straps meet the north and south edges. The bumps must be joined to the straps at the positions given under Power, which are in the GDS but not in the LEF's pin shapes.

Floorplan and pins
------------------

The four lanes stand in one column at x = 44.016 um, R0, lane 0 at the south, with their origins at y = 10.032, 115.872, 221.712 and 327.552 um, so the channels between them are 11.88 um. The west strip (44 um) holds the input buffer, the distributor and the vector broadcast, and the east strip (31 um) holds the collector, the result buffer, the row-length queue and the clock root with its gates. Top signals use M1 to M7, and M8 and M9 carry power only. Signal pins on the west and east edges are on M4, and those on the south and north edges on M5. The spans below are from the top's LEF.

=======  =================================================================  ==========================
Edge     Pins                                                               Span (um)
=======  =================================================================  ==========================
west     record slot 0 (``s_nz_tdata[95:0]``, ``s_nz_tkeep[11:0]``)          y 48.8 to 103.9
west     record slot 1 (``s_nz_tdata[191:96]``, ``s_nz_tkeep[23:12]``)       y 115.9 to 183.9
west     ``s_vec_*``, ``s_nz_tuser``, ``s_nz_tlast``, ``s_nz_tvalid``,        y 189.4 to 221.0
         ``s_nz_tready``
west     record slot 2 (``s_nz_tdata[287:192]``, ``s_nz_tkeep[35:24]``)      y 248.1 to 315.6
west     record slot 3 (``s_nz_tdata[383:288]``, ``s_nz_tkeep[47:36]``)      y 327.6 to 421.5
east     ``m_res_tdata[63:0]``                                              y 184.0 to 190.1
east     ``clk``, ``rst_n``                                                 y 215.5 to 215.6
east     ``m_res_tdata[127:64]``, ``m_res_tlast``, ``m_res_tvalid``,         y 217.1 to 248.0
         ``m_res_tready``
south    ``reg_*``                                                          x 44.1 to 140.5
north    ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``                 x 23.5 to 214.4
=======  =================================================================  ==========================

The pin script (``flow/top/pins.tcl``) places each record slot beside the lane that takes it, and slots 1 and 2 leave a 64 um band at mid-height to the vector stream and the nonzero handshake. The results are placed on both sides of ``clk`` and ``rst_n``, next to the clock root.

Inside the top, each lane has its entries and vector writes on the west edge, its partials and control on the east edge and its scan pins on the south edge (``flow/lane/pins.tcl``). The lane's signal pins are on M4 and its scan pins on M5, and its supply pins are the M6 straps across the lane.

=====  ===========================================================================  ================
Edge   Lane pins                                                                    Span (um)
=====  ===========================================================================  ================
west   ``ent_*``                                                                    y 39.8 to 47.3
west   ``vec_*``, ``win_ready``, ``win_swapped``                                    y 60.7 to 73.9
east   ``part_*``                                                                   y 51.8 to 58.1
east   ``clk``, ``rst_n``, ``lane_busy``, ``lane_error``                            y 62.2 to 62.5
south  ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``                             x 75.3 to 76.8
=====  ===========================================================================  ================

Power
-----

The engine has one supply domain, VDD and VSS. Its static IR-drop limit of 2.5% per rail is the specification's, shared as 0.8% inside each lane and 1.7% in the top, and it counts from the bumps. The drop of the package and of the chip's own bump distribution is not part of it, so the chip must hold the supply at its nominal value at the engine's bumps.

The top is fed from bumps on its M9 straps. Each rail has a 4 x 8 array of bumps on a 50 um pitch, centred on the die, and the VSS array is offset from the VDD array by half a pitch (25 um) in both directions (``flow/top/pdn.tcl``).

=====  =============================  ===============================
Rail   Bump columns, x (um)           Bump rows, y (um)
=====  =============================  ===============================
VDD    20.5, 70.5, 120.5, 170.5       28.5 to 378.5 in steps of 50
VSS    45.5, 95.5, 145.5, 195.5       53.5 to 403.5 in steps of 50
=====  =============================  ===============================

M9 runs vertically under each bump column and carries only that column's rail, as a group of eight parallel straps, each 2 um wide on a 3.04 um pitch (1.04 um spacing), because the kit allows an M9 wire of at most 2 um. A group spans 23.3 um centred on its column, and the groups of the two rails stand 1.7 um apart. A 16 um bump pad lands across the middle six straps of its group. At the east edge two VDD straps stand over the result memories, and at the west edge one VSS strap over the input buffer. Below M9, M8 runs horizontally in 2 um straps on a 6 um pitch and carries each strip's current sideways to the nearest group of its rail. M7 runs vertically in 0.544 um straps, on a 10.8 um pitch for each rail and on 5.4 um over the lanes and the memories wherever no signal wire of the top runs. The lanes are fed where those M7 straps cross their M6 straps.

The sign-off runs feed the grid at the bumps, with four points along each strap of the group under each 16 um pad (``signoff/spmv_top.toml``, 768 points per rail), and the lane where the top's M7 straps cross its M6 pins. The memories draw their budget power, so the drops are estimates.

=====  ==================  ==================  ===================  ============================================
Rail   Lane (limit 0.8%)   Top (limit 1.7%)    Sum (limit 2.5%)     Worst place
=====  ==================  ==================  ===================  ============================================
VDD    0.587%              1.480%              2.066%               lane: ``hold3557`` at the west edge;
                                                                    top: ``u_collect/u_result_lo/u_macro``
VSS    0.733%              1.609%              2.342%               lane: ``u_partial_buffer/u_partial/u_macro``;
                                                                    top: ``u_lane2``
=====  ==================  ==================  ===================  ============================================

The lane's figures are from its recorded sign-off run at ccfddb0, the top's from its recorded sign-off run at ae8d603, and the sums from ``make target-ir`` on both (*Release 1.7*). The power check takes the activity of the sustained workload, which keeps the lanes near full load, so the top draws 336.8 mW.

Clocks
------

``clk`` (1.25 ns) and ``reg_clk`` (10 ns) are asynchronous, and the engine's only paths between them are the register port's synchronized handshake and the core reset's synchronizer into the ``reg_clk`` domain. The clock root and the root gates of the lanes and top units stand at ``clk`` on the east edge. The top's tree drives each lane's ``clk`` pin from its root gate, and the lane's own tree carries it on to the lane's flops.

The insertion delays below are rising-edge figures in ps. The minimum and maximum are the clock tree paths of the timing models that ``make handoff`` delivers. The mean is the sign-off run's mean clock arrival at the level's port registers, from which its port budgets count. It is taken with the sign-off run's parasitics and derates, so it can lie above the model's maximum, as for ``reg_clk`` at SS. The figures are release 1.7's: the lane's views of its run of ``make signoff``, the top's views written again at commit 81a2a0e from the same final top, and the recorded sign-off runs of both levels (*Release 1.7*).

======  =============================  =============================  ================================
Corner  Lane ``clk``: min, max, mean   Top ``clk``: min, max, mean    Top ``reg_clk``: min, max, mean
======  =============================  =============================  ================================
SS      207.4, 279.7, 256.1            725.3, 839.0, 769.3            114.2, 142.3, 145.7
TT      155.9, 210.6, 187.8            528.6, 625.9, 563.5            85.6, 105.1, 105.3
FF      126.8, 172.2, 149.7            419.4, 506.3, 448.7            69.4, 84.2, 83.2
======  =============================  =============================  ================================

The top's latest ``clk`` sinks are inside the lanes, so its maximum holds the lane's own tree: the arrival at a lane's ``clk`` pin plus the lane model's maximum clock tree path (at SS 559.3 ps to lane 2's pin and 279.7 ps inside it). OpenROAD's ``write_timing_model`` finds that sink but writes the arrival at the lane's pin alone, which gave a maximum below the minimum, so ``flow/scripts/write_views.tcl`` writes each clock port's clock tree paths again from ``report_clock_latency`` with the internal latency (*Roding-SpMV lane implementation flow*, section Hand-off views). The model's figures carry no derate. Flat timing, with the sign-off derates, reads a spread of 760.2 to 856.4 ps at SS, 551.9 to 637.0 at TT and 436.4 to 514.4 at FF over every sink (``make target-flat-timing``).

The chip's registers that drive or sample the engine's ports must be balanced against the top's mean arrival, because the port budgets below start there. The spread of clock arrival over every register and memory clock pin of the engine, lanes included, is what the specification's skew limit of 100 ps across the hierarchy addresses; flat timing reads it in section Figures to hold at the chip.

Port budgets and drivers
------------------------

The functional constraints (``constraints/spmv_top.func.sdc``) give each stream's budget as an external delay in both directions, counted from the mean clock arrival at the top's port registers. Every input is driven by a ``BUFx4_ASAP7_75t_R``, every output drives 5 fF, and both clocks have 35 ps of setup and 8 ps of hold uncertainty with 5% on-chip variation (10% on the memories).

=================  ====================================================  ========  ========  ====================
Interface          Ports                                                 Max (ps)  Min (ps)  Clock
=================  ====================================================  ========  ========  ====================
nonzero stream     ``s_nz_*`` in, ``s_nz_tready`` out                    560       0         ``clk``
vector load        ``s_vec_*`` in, ``s_vec_tready`` out                  500       0         ``clk``
results            ``m_res_tready`` in, ``m_res_*`` out                  625       0         ``clk``
register port      ``reg_req``, ``reg_write``, ``reg_addr``,             5,000     0         ``reg_clk``
                   ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
scan               ``scan_en``, ``scan_in``, ``scan_out``                625       0         ``clk`` (chain 7
                                                                                             ``reg_clk``)
=================  ====================================================  ========  ========  ====================

A max figure is the time that the chip's logic takes outside the engine, so an input must arrive and an output is sampled within what is left of the period. In functional mode ``scan_en`` is held at 0, and the scan data ports are false paths, since no scan flop takes its scan input. The resets are asynchronous: each is bounded to 1,250 ps from its port to the clear pins of its synchronizers, with no removal check, since its release is synchronized inside. In the shift mode (``constraints/spmv_top.shift.sdc``) both clocks run at 10 ns, ``scan_en`` is held at 1 and every port has 5,000 ps in both directions.

Resets
------

Both resets are active low, asserted asynchronously and released inside through two-flop synchronizers. They may be asserted at any time and in any order, alone or together. Each must stay low for its minimum length with its clock running, because the core's flops take a synchronous reset from the synchronized ``rst_n``.

=============  ============================  ==========================================================================================================================================================
Reset          Minimum length                After its release
=============  ============================  ==========================================================================================================================================================
``rst_n``      16 ``clk`` cycles (20 ns)     the streams are in service within 16 ``clk`` cycles, and the register port acknowledges a request presented at the release within eight ``reg_clk`` cycles
``reg_rst_n``  4 ``reg_clk`` cycles (40 ns)  the register port is in service again, and the core has carried on
=============  ============================  ==========================================================================================================================================================

What each reset clears, and what a request or a beat at the first cycle after it does, is given in *Roding-SpMV interface*, section Resets.

Scan
----

The engine has 40 scan chains, which shift with ``scan_en`` high at 10 ns. Chains 0 to 7 are the top's, with the ``reg_clk`` flops alone on chain 7, and chains 8k+8 to 8k+15 are lane k's. The lengths below are from the chain orders that the scan stitch (``flow/scripts/scan_stitch.tcl``) writes to ``build/lane/scan_chains.txt`` and ``build/top/scan_chains.txt``, and ``make target-scan-top`` shifts random bits through all 40 chains of the routed netlists.

===================  ======================  =============================
Chains               Flops in each           Clock
===================  ======================  =============================
0, 3                 1,064                   ``clk``
1, 2, 4, 5, 6        1,065                   ``clk``
7                    78                      ``reg_clk``
8k+11, 8k+15         395                     ``clk`` (lane k)
other lane chains    394                     ``clk`` (lane k)
===================  ======================  =============================

A load of all chains takes 1,065 shifts. The chains invert, because the kit's scan flop has only an inverting output, so a chain of odd length delivers the complement of what entered. The 19 flops listed in ``tests/cases/unscanned/spmv_top.txt`` are on no chain, because they have an asynchronous reset or set and the kit's scan flop has neither. Every flop of the lanes is on a chain. Every clock gate takes ``scan_en`` on its test-enable pin.

Figures to hold at the chip
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Item
     - What the chip must hold
     - Engine's figure and run
   * - clock
     - ``clk`` at 1.25 ns at SS (0.63 V, 100 C) and ``reg_clk`` at 10 ns
     - top setup +5.6 ps at SS and hold +2.9 ps at FF (top sign-off run), lane setup +99.8 ps and hold +6.5 ps (lane sign-off run); flat setup +5.6 ps at SS and hold +2.9 ps at FF (``make target-flat-timing``)
   * - skew
     - the chip's registers at the engine's ports balanced against the top's mean ``clk`` arrival at its port registers (section Clocks)
     - top port-register skew 49.2, 49.2 and 49.1 ps at SS, TT and FF against 62.5 ps (top sign-off run), and a flat ``clk`` sink skew of 96.2, 85.2 and 78.0 ps at SS, TT and FF against the specification's 100 ps (``make target-flat-timing``)
   * - IR drop
     - the nominal supply at the bumps, since the engine's 2.5% counts from there
     - 2.066% on VDD and 2.342% on VSS (``make target-ir`` on both sign-off runs)
   * - idle power
     - the streams stalled with ``TVALID`` low and the clocks running
     - standard cells 3.271 mW idle and 92.428 mW at full load, 3.5% at TT (``make target-power``), and 6.965 mW against 78.948 mW, 8.8% at SS (``make idle-power-ss``)

The figures of this table are release 1.7's, from the recorded sign-off runs (lane at ccfddb0, top at ae8d603) and the scripts run after them in the same build, recorded in *Release 1.7*.

The idle power, the clocks that run while the engine is idle and the gated-flop share are derived in *Roding-SpMV gather latency and idle power*.

Registers
---------

The register port and the outcomes of its accesses are specified in *Roding-SpMV interface*, section Register port. The register map is:

=======  ================  ======  ================================================================
Address  Name              Access  Content
=======  ================  ======  ================================================================
0x00     ``ID``            RO      ``0x5350_4D56``
0x04     ``STATUS``        RO      bits 3:0 ``lane_busy`` of lanes 0 to 3, bit 4 ``IDLE``
0x08     ``ERROR``         RW1C    bit 0 ``COL``, bit 1 ``ROW_OPEN``, bit 2 ``VEC_LEN``, bit 3 ``NONFINITE``, bits 7:4 ``LANE``
0x0C     ``SCRATCH``       RW      free for the host
0x10     ``NNZ_COUNT``     RO      product records accepted
0x14     ``ROW_COUNT``     RO      row result beats sent
0x18     ``MATRIX_COUNT``  RO      closing beats sent
0x1C     ``WINDOW_COUNT``  RO      window swaps completed by all four lanes
=======  ================  ======  ================================================================

``ERROR.NONFINITE`` is set by every row result beat with an infinite or NaN value that the host takes, so a host that polls ``ERROR`` after a matrix learns whether any row overflowed or met a NaN without reading the values, and it is cleared by writing 0x08.

Data handling
-------------

A matrix wider than one window gives one partial result per row and window pass, each with the row's index. The receiving DMA adds the results of one index across the passes of a matrix and ends the matrix at the result beat with ``m_res_tlast``. The sum inside one pass is the fixed-order sum of the section Arithmetic of *Roding-SpMV implementation plan*, so the same stream always gives the same bits. A host that feeds both input streams from one ordered queue must keep the two ordering rules of *Roding-SpMV interface*, section Streams.
