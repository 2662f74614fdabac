Roding-SpMV design review
=========================

The plan was reviewed twice against the requirements, independently of its writing, by working concrete cases through it, and its late change of release 1.6 was reviewed in the same way. Each finding below gives the failing case, its severity, the fix that is now in the specification, and the test or run that covers it. The first thirteen rows come from the first review, rows 14 to 19 from the second and rows 20 to 24 from the review of release 1.6. The bench runs are named as in *Roding-SpMV verification*, section Runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Row 0 has nonzeros at columns 3 and 700 and row 1 at 10 and 900, with windows of 512 columns. Counting row-end flags gives four results numbered 0 to 3, none a full row, and an empty row shifts every later index.
     - serious
     - A row-index record sets the next row's index, a window end closes any open row, a wide matrix is sent as one pass per window, and results of one row from several windows carry one index for a downstream sum.
     - run ``test=directed`` (matrix over three windows with empty rows and index jumps)
   * - 2
     - Window w ends after 200 beats and the next shadow half is complete near cycle 260, so entries of window w+1 issue from cycle 201 against the old half and up to 60 products per lane are wrong with no error.
     - serious
     - No entry after the marker issues until the lane has swapped halves.
     - run ``test=window`` (a short window followed at once by the next) and the pipeline model of ``make model``
   * - 3
     - The last entry of a matrix reaches a gated lane and stays in its port register, or ``part_credit`` pulses reach a lane whose clock has stopped, so rows never close or credits are lost and the engine deadlocks.
     - serious
     - Every event sent to a lane is a held level or keeps the lane's root gate enabled for four cycles, which covers the lane's port register and its ``lane_busy`` reply.
     - runs ``test=window`` (idle gaps of every length, trailing beats, result back-pressure pauses) and ``test=random`` with seeds 1 and 2
   * - 4
     - The reset term of a lane's root gate falls with the release, so the lane's reset register is never clocked out of reset and the first vector beat is cleared by a reset that is still asserted.
     - serious
     - The gate enable holds from reset until eight cycles after the release, longer than the lane's reset stages.
     - run ``test=reset_core`` (first beat and first vector beat in the first cycle after the release)
   * - 5
     - A read is acknowledged, ``rst_n`` asserts alone and clears the core's acknowledge and read data, yet the ``reg_clk`` synchronizer still raises ``reg_ack`` with the reset value, and a second acknowledge can follow the release.
     - serious
     - ``rst_n`` reaches the ``reg_clk`` domain by its own synchronizer, which holds an unacknowledged access until the core has left reset, and the read data is captured in ``reg_clk`` flops when the acknowledge is accepted.
     - runs ``test=reset_core``, ``test=reset_reg`` and ``test=reset_both`` (reset in every cycle of a register transfer)
   * - 6
     - Macros alone draw 194 mW at full load, so an M7 to M9 mesh drops about 2% at the top against a 1.0% share, while the lane's own drop is near 0.7% against 1.5%.
     - serious
     - The drop is shared as 0.8% in the lane and 1.7% at the top, fed at the bump positions on M9, with M8 and M9 sized for the window column.
     - the ``ir`` check of both sign-off runs, and ``make target-ir`` for their sum (1.981% on VDD, 2.091% on VSS)
   * - 7
     - A window load takes 256 beats and 1,024 nonzeros take 256 cycles, so the handover latency is lost in full and the engine gives 3.91 nonzeros per cycle.
     - serious
     - The throughput condition is 4 x (256 + L) records per window, with L = 6 from the RTL, and the sustained workload is built above it.
     - run ``test=workload`` (``FIGURE nnz_per_kcycle`` 4,000 against at least 3,990)
   * - 8
     - 32 one-record rows and then a row of 100 stall the distributor about 16 cycles behind a small write buffer.
     - minor
     - A 16-item write buffer that takes four items a cycle, with rows that need only their mask packed three to an item (row 17).
     - run ``test=bursts`` (16 rows of four records, then 64 one-record rows, each followed by a row of 448)
   * - 9
     - A host with one ordered queue sends vec W0, vec W1, nz W0, vec W2, nz W1, and the held last beat of nz W0 blocks the release of a half.
     - minor
     - A window-end beat is sent without look-ahead, because a window end closes all its rows.
     - run ``test=window`` (that host order)
   * - 10
     - Shares of 2e308 and -1e308 in different lanes give infinity where the row sum is finite.
     - minor
     - None in hardware. The specification states that each lane's share is rounded to FP64 before the row sum, as in any fixed order of summation.
     - run ``test=special`` (that row against the model)
   * - 11
     - A FIFO depth of 4 against a credit loop of 5 cycles gives 3.2 nonzeros per cycle.
     - minor
     - Depth at least 6, within the accepted 4 to 16, set at first synthesis.
     - run ``test=workload`` at the depth of 16 set at first synthesis
   * - 12
     - A lane of 136 x 90 um is 50% utilized at the estimate, and the kit's 10 um macro halo does not fit beside a stacked pair.
     - minor
     - Outline from the first synthesis at 52% and a halo of 2 um.
     - ``scripts/check_floorplan.py`` in ``make ci-lane-place`` (lane outline and halo), and ``make target-floorplan`` on the routed top
   * - 13
     - Input-buffer columns 1 and 4 each feed two lanes about 100 um apart.
     - minor
     - Those columns stand level with the channel between their lanes, and the wire is counted in the distributor's read cycle.
     - the setup check of the top's sign-off run at SS, in which those paths meet setup (its only misses are 12 endpoints at the collector's clock-gate enable). They were not timed on their own after placement.
   * - 14
     - A one-window matrix ends with TUSER and TLAST, and the host computes the next vector from its results. The marker also holds the last record and the close of the open row, and waits at the FIFO head for a shadow half that the host cannot load, so neither side moves.
     - serious
     - The marker issues at once from the active half. Only the swap and the entries after it wait for the next window.
     - run ``test=window`` (matrix ending with no further vector window) and both models of ``make model``
   * - 15
     - Rows 0 to 9 wait behind a low ``m_res_tready``, then a row-index record of 1000 arrives. A descriptor of mask and length cannot tell the collector where the index changes, so the waiting rows leave numbered from 1000.
     - serious
     - Index changes pass through the row-length queue in row order as items of 12, 24 or 32 bits, and the queue's bandwidth counts them.
     - run ``test=bursts`` (index change with results held back)
   * - 16
     - 64 one-record rows, then one row of 448. The queue takes one descriptor a cycle, so the first 16 beats take about 48 cycles and the matrix 160 instead of 128.
     - serious
     - Rows that need only their lane mask are packed three to a 16-bit item, and writes use every cycle that a read does not need.
     - run ``test=bursts`` (cycles of the burst against the 128-cycle ideal)
   * - 17
     - A matrix ends with TUSER and no vector follows, so the marker's entry credit stays outstanding and keeps the lane's root gate open. The lanes' clocks then run for as long as the engine is idle, against the 15% idle limit.
     - serious
     - A lane reports ``lane_busy`` low when it is drained and blocked, its gate closes despite outstanding credits, and any entry, vector write, ``win_ready`` change or ``part_credit`` restarts it.
     - run ``test=workload`` (idle phase with stalled streams), ``make target-power`` (2.2% of full load) and ``make idle-clocked`` (no clock gate passes an edge in the idle phase)
   * - 18
     - The host samples ``reg_ack`` high but keeps ``reg_req`` high, then ``rst_n`` pulses alone. After the release the core sees the request again and repeats the write over the reset value. Also, a core reset that masks ``reg_ack`` at once changes it asynchronously to ``reg_clk``.
     - serious
     - A ``reg_clk`` flag that ``rst_n`` does not clear blocks an acknowledged request until ``reg_req`` falls, and ``reg_ack`` is a ``reg_clk`` flop that a core reset does not touch.
     - runs ``test=reset_core`` and ``test=reset_both`` (``SCRATCH`` keeps its reset value)
   * - 19
     - A matrix whose last window is empty ends with a beat of TKEEP zero that completes no row, and an all-zero matrix gives no result at all, so nothing carries ``m_res_tlast``.
     - serious
     - ``m_res_tlast`` marks the end of a matrix. After each matrix's last row the engine sends one closing beat with count zero, queued in row order.
     - run ``test=directed`` (empty last window, all-zero matrix)
   * - 20
     - ``read_data`` is one clock-gated register (enable ``access & ~access_write``) in release 1.5's netlist. A new bit 3 on the free clock would follow ``ROW_COUNT`` for the 16 to 24 core cycles until ``reg_clk`` takes it, so a read of 7 while rows stream returns 15, and equivalence fails on its clock. The review of the change also took ``error_flags[3]`` as removed by synthesis as a constant. In release 1.5's netlist the flop ``u_regport/u_core/error_flags[3]`` exists, because its next state was constant zero only through its reset and its own loop, so the ECO changes its next state rather than adding it.
     - serious
     - ``read_data[3]`` keeps its flop and gate, and only its data input gains ``error_flags[3]`` for address 0x08. ``nonfinite_sent`` is the only new flop.
     - run ``test=nonfinite`` (each counter read while rows stream, every read between the model's bounds) and the reads of ``test=random``, which both fail with ``read_data[3]`` loaded in every cycle, and the equivalence check of the ECO's sign-off run
   * - 21
     - The collector (east strip, mid-height) and the register port (south margin) are about 200 um apart. 34 fF of wire on an ``SDFH`` output gives over 320 ps of slew at SS.
     - serious
     - The patch's nets get repeaters and hold buffers of their own, which count as patch cells and are excepted in the frozen check.
     - the ECO's sign-off runs (electrical and slack)
   * - 22
     - Chain 7 holds only ``reg_clk`` flops and its ports are timed from ``reg_clk``. Appending a new core flop such as ``nonfinite_sent`` there makes a ``reg_clk`` to ``clk`` shift path whose hold margin is a difference of clock trees.
     - serious
     - New flops join chains 0 to 6 only.
     - the ECO's shift-mode sign-off and the scan flush
   * - 23
     - The register port's fence is exclusive, so legalization pushes cells that are outside its group away, new register-port cells included.
     - minor
     - The new cells join the fence's group before placement.
     - the ECO's sign-off placement and the floorplan check
   * - 24
     - ``nonfinite_sent`` samples ``m_res_tready``, so it is a port register, and sign-off holds its clock within 62.5 ps of the port registers' mean.
     - minor
     - It hangs on the levelled clock net of ``row_sent``.
     - the ECO's sign-off clocks (port skew)

Every bench run named above passes on the RTL and on the synthesized and final netlists of both levels, in the ``bench`` and ``gatesim`` checks of the lane's and the top's sign-off runs of release 1.5 and of release 1.6. Run ``test=nonfinite`` and the reads of ``test=random`` pass on release 1.6's RTL (*Non-finite flag bench*) and on its final top's netlist, in the ``gatesim`` check of release 1.6's top sign-off run (*Release 1.6*). Both protocol models end with ``No error found`` (see *Roding-SpMV protocol models*).

The clock trunk through the channels, the clock routing rule, the M9 strap groups and the flopped root-gate enables were added to the plan after the second review and have not been reviewed.
