Roding-SpMV verification
========================

The engine is verified at ``spmv_top`` by one self-checking testbench that compares every result beat bit for bit with a reference model. The lane is tested where it stands, inside the top. The model and the bench were written from *Roding-SpMV implementation plan* and *Roding-SpMV interface* only, by an author other than the RTL's. Project tests cover what the bench cannot see from the ports: the gather latency, the control outputs after reset in a four-state simulation, the root clock gates against the frozen RTL, the path of the core reset into the ``reg_clk`` flops and the flops left out of scan.

Reference model
---------------

``model/spmv_model.py`` implements the section Arithmetic of the plan as functions on 64-bit integers: ``round_fp64``, ``fmul``, the ``Accumulator`` with its 160-bit sum and block exponent, ``share`` and ``row_sum``. The class ``Engine`` applies the rules of the sections Data formats and Rows, windows and matrices to a stream of nonzero beats and vector beats, and returns the result beats and the registers of the interface. It pairs the k-th vector window after a reset with the k-th window of nonzeros, and it refuses traffic whose result the specification leaves open, such as a gather from an entry that a short vector window did not write.

One rule is not written in the plan and is taken by the model. A row sum whose shares cancel exactly is positive zero, as is an accumulator sum of zero.

The model sets ``ERROR.NONFINITE`` when it forms a row result with an all-ones exponent, while the engine sets it when the host takes that beat. The two agree at every register check after a segment, because a segment ends only when all its results have been taken. For reads while a segment streams the bench bounds the bit itself (section Reads while rows stream).

``model/test_spmv_model.py`` holds hand-worked cases for every rounding step (ties to even, carry out, overflow, flush to zero after rounding), the special operands of the products, the alignment of negative terms, the truncation of the row sum and the stream rules. It also compares ``fmul`` with the host's binary64 product over 20,000 normal operand pairs, and the share with the correctly rounded exact sum wherever the terms fit in the accumulator. It is run with ``python3 -m unittest test_spmv_model`` in ``model/``.

``model/gen_cases.py`` builds the traffic of every run, runs the model over it and writes four files for each case into ``tests/cases/``. ``tests/gen_window_burst.py`` writes the case ``window_burst`` in the same way, with the classes of ``gen_cases.py``. The traffic is fixed by seeds in the scripts, so the files only change when a script does.

The interface does not say what a vector window of more than 256 beats without ``s_vec_tlast`` does. The generator takes the window to end at its 256th beat, with the beats after it starting the next window, so that a later ``s_vec_tlast`` on another beat sets ``ERROR.VEC_LEN``. It gives the model that 256th beat with TLAST set, and the bench sends it without.

=================  ==================================================================================
File               Line content
=================  ==================================================================================
``CASE_nz.hex``    segment, vector beats to wait for, idle cycles before the beat, held flag, TLAST, TUSER, TKEEP, TDATA
``CASE_vec.hex``   segment, nonzero beats to wait for, idle cycles before the beat, nonzero beats taken before it, TLAST, TDATA
``CASE_res.hex``   segment, TLAST, TDATA of the expected result beat
``CASE_seg.hex``   checks to make, then ``ERROR``, ``NNZ_COUNT``, ``ROW_COUNT``, ``MATRIX_COUNT``, ``WINDOW_COUNT``, ``STATUS``, ``SCRATCH`` after the segment
=================  ==================================================================================

Every file ends with a line of segment 255. The counts to wait for let one case describe a host that sends both streams from one ordered queue. A held beat is offered only when the bench releases it, and a vector beat that names a count of nonzero beats must not be taken before that many have been taken.

Testbench
---------

``tb/spmv_tb.sv`` instantiates ``spmv_top`` once as ``dut`` and drives it only through its ports. ``clk`` runs at ``+period_ns`` and ``reg_clk`` at 10 ns, started 3.3 ns late so that no edge of the two clocks ever meets. A run is a sequence of segments. A segment starts once the one before it has finished, and finishes when all its beats have been taken and all its results have arrived. The sources hold every beat stable until it is taken, as AXI4-Stream requires, and the register host follows the four-phase handshake of the interface.

These checks apply in every run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Failure
   * - result beat against the model
     - any bit of TDATA or TLAST differs, or a beat comes that no segment expects
   * - result hold
     - ``m_res_tvalid`` falls or the beat changes before it is taken
   * - vector beat order
     - a vector beat is taken before the count of nonzero beats that its line names
   * - outputs during ``rst_n``
     - ``s_nz_tready``, ``s_vec_tready`` or ``m_res_tvalid`` is not low at a rising edge of ``clk`` while ``rst_n`` is low
   * - ``reg_ack`` protocol
     - it rises without a request, falls while ``reg_req`` is high, rises at a ``reg_clk`` edge at which ``rst_n`` is low other than the first after the assertion, is high during ``reg_rst_n`` or is unknown
   * - register port service
     - no acknowledge, or no fall of the acknowledge, within 100 ``reg_clk`` cycles
   * - streams after ``rst_n``
     - a nonzero or vector beat offered from the first ``clk`` cycle after a release of ``rst_n`` is not taken by the 16th rising edge of ``clk`` after the release
   * - register port after ``rst_n``
     - a request at a release of ``rst_n`` is not acknowledged by the eighth rising edge of ``reg_clk`` after the release
   * - back-to-back accesses
     - a read returns other data than the last write or ``ID`` when each request rises on the first ``reg_clk`` edge that sees ``reg_ack`` low
   * - segment progress
     - a segment is not finished within its cycle limit
   * - registers after a segment
     - ``ERROR``, the four counters, ``STATUS``, ``ID`` and, where the segment allows it, ``SCRATCH`` differ from the model
   * - reads while rows stream (runs ``random`` and ``nonfinite``)
     - ``ERROR`` or a counter lies outside its bounds from the model's beats that the host has taken, or a counter goes back
   * - scan ports
     - ``scan_en`` is not low, or a bit of ``scan_in`` has not taken both values by the end of the run
   * - watchdog
     - the run is still going after 2 ms of simulated time

A reset that is low from time zero makes no edge, so the outputs are checked from the third rising edge in that case. The registers are read 64 cycles after a segment ends, when the engine must be idle, so ``STATUS`` must read 0x10.

Every release of ``rst_n`` in the bench falls between clock edges, and the edges after it are counted from the release, so the first rising edge after it is edge 1. A beat offered in the first ``clk`` cycle is first seen at edge 2, and edge 16 is the last within 16 cycles of the release. A request counts as one at the release when it is high in the first ``reg_clk`` cycle after the release, ``reg_rst_n`` is inactive at the first ``reg_clk`` edge and ``reg_ack`` is low at the release. This takes in a request raised in the first cycle and one held through the reset. A request that was acknowledged at the first ``reg_clk`` edge of the reset keeps ``reg_ack`` high through it and does not count. Each run prints how many beats and requests were checked and the latest edges at which they were taken.

Runs
----

Each run is one entry of ``+test=NAME`` and ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the first mismatch.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - Content
     - Covers
   * - ``directed``
     - Rows of 1 to 5 records at every slot alignment, rows of 37, 200 and 2,100 records (the count saturates at 2,047), absent slots with ignored data and TKEEP bits, row-index records with small, 24-bit and 32-bit indices and ignored high value bits, a matrix over three windows with empty rows and index jumps, a matrix whose last window is one beat with TKEEP zero, TUSER and TLAST, a matrix of zero values and a matrix of row-index records only. Then matrices that end with TLAST and no TUSER: the rows close and the closing beat follows, the window does not swap, and the next matrix gathers from the same window with window number 0. Their ends close a counted row and short rows packed from slot 0, 1 and 2.
     - Rows, windows and matrices, review findings 1 and 19
   * - ``special``
     - NaN operands, infinities, signed zeros, subnormal operands, products that overflow and underflow after rounding, infinities of both signs in one share, cancellation to zero, a row with lane shares of 2e308 and -1e308, products at both ends of the exponent range, cancellations that leave the leading one of the accumulator at every position from 0 to 114, and a share of 256 products that carries it to 121. A second segment of three windows holds about 360 products of random full significands that lie on a rounding tie, or 1 to 8 or a power of two away from a tie or a rounding step, for both positions of the product's leading one. It also holds 77 products whose kept significand is all ones but one bit and rounds up, infinities and NaNs against zeros and subnormals in either operand, shares at, just below and just above the smallest normal, and shares whose block steps up or down by one to seven with an old sum or a new term of either sign, cancelled afterwards so that any lost or shifted bit shows.
     - Arithmetic, review finding 10
   * - ``errors``
     - A column outside its window (the product is still formed with bits 8:0), a row left open at a window end, a row-index record and a matrix end that close a row, a vector window of 100 beats followed by one of 256, then ``ERROR`` cleared bit by bit, ``SCRATCH`` patterns, writes to ``ID`` and ``NNZ_COUNT``, and reads of unmapped addresses and of addresses with bits 1:0 set. Then a vector load of 300 beats with ``s_vec_tlast`` only on the last, 24 register accesses back to back, and the error trials below.
     - ``ERROR``, ``SCRATCH``, ``ID``, counters, unmapped addresses
   * - ``random +seed=N``
     - Three matrices of one to three windows with rows of 1 to 200 records, random row-index records, absent slots, column errors, and rows of up to 12 records left open at a window end. Records and windows hold random full-precision values and a few of twelve special values (zeros, subnormals, infinities, NaNs, the largest and smallest normals), so some rows are infinite or NaN. The host holds off 30% of nonzero beats and 20% of vector beats, and ``m_res_tready`` is high in 60% of the cycles. ``ERROR`` and the four counters are read in turn for as long as the segment streams. Seeds 1 and 2 give two different streams.
     - Stream back-pressure, review finding 3
   * - ``window``
     - A 40-record window followed at once by the next, the host order vec W0, vec W1, nz W0, vec W2, nz W1, nz W2 from one ordered queue, a matrix ending with TUSER and TLAST with no later vector window, idle gaps of 1 to 200 cycles between beats, result back-pressure of 40 cycles after every closing beat, and single trailing beats after gaps of 150 to 270 cycles. Last, vec W0, W1 and W2 are all offered before nz W0, which follows 150 cycles after W1 is taken. W2 must not be taken before the window-end beat of nz W0, and the rest must then complete. Then, after both resets, the case ``window_burst``: a matrix of 32 windows in which each window's nonzeros are one burst of six beats to idle lanes, offered 16 vector beats before the end of the next vector window and held back 0 to 31 cycles more, so that the first entries reach the lanes in every cycle around the rise of ``win_ready``.
     - Window handover, review findings 2, 3, 9 and 14, lane clock gates
   * - ``bursts``
     - 16 rows of four records and a row of 448 records, then 64 one-record rows and a row of 448 records, then rows 0 to 9 held behind a low ``m_res_tready`` while a row-index record of 1000 and a new row arrive, then 1,000 rows, each after a row-index record of three queue items, with ``m_res_tready`` held low for 4,000 cycles so that the result buffer, the partial buffers and the queue fill and the nonzero stream stops. Last, 600 beats mix row-index records of one to three queue items with rows of 1 to 9 records, so that the queue's write buffer takes every count of items per cycle, while ``m_res_tready`` is low for 300 cycles in every 500.
     - Throughput, result port held low, review findings 8, 15 and 16
   * - ``reset_core``
     - ``rst_n`` alone at four points of mid-traffic, once for 40 cycles and three times for 16 cycles, the last two with no complete segment between them, then ``rst_n`` at 16 cycles in 54 places of a ``SCRATCH`` write. Then 48 segments of one vector window and a matrix of three rows, each cut by ``rst_n`` 0 to 47 cycles after its last vector beat, so that the resets meet the window handshake with ``win_swapped`` high and shares leaving the retire stages. Last, three trials assert ``rst_n`` 0.615, 0.3 and 1.2 ns after a ``clk`` edge while result beats leave with ``m_res_tready`` held high through the assertion. After every release but those of the ``SCRATCH`` trials, a vector beat and a register write come in the first cycle, and so does a nonzero beat except after the first 47 window trials, whose nonzero beats wait for the whole window. In 11 of the ``SCRATCH`` trials the write is not acknowledged before the reset and is held through it.
     - Resets, review findings 4, 5 and 18
   * - ``reset_reg``
     - ``reg_rst_n`` alone during a register read in mid-traffic, with a read in the first ``reg_clk`` cycle after it, then ``reg_rst_n`` at 4 cycles in 54 places of a ``SCRATCH`` write, then more traffic whose counters continue.
     - Resets, review finding 5
   * - ``reset_both``
     - Both resets at their minimum lengths from a random start state, then together in mid-traffic, then together in 54 places of a ``SCRATCH`` write. Last, both again in mid-traffic with ``rst_n`` held for 40 ns, as long as ``reg_rst_n``, so that the two are released at once. After every release but those of the ``SCRATCH`` trials, both streams offer a beat in the first cycle and a register write comes in the first ``reg_clk`` cycle after the later release.
     - Resets, review findings 4, 5 and 18
   * - ``workload``
     - 24 windows of 300 full beats, rows of 2 to 8 records, no row-index records, both streams started together with every vector window offered at once and ``m_res_tready`` high, then an idle phase with the streams stalled and the clocks running, then 12 windows of 262 full beats with rows of 4 to 8 records, the least length that the interface rates for one beat per cycle.
     - Throughput, review findings 7, 11 and 17
   * - ``nonfinite``
     - A window and a matrix of finite rows only, whose values have each exponent bit clear in turn, with both signs, the largest normal, shares and row sums close to overflow, and row-index records whose ignored value bits hold an all-ones exponent, then ``ERROR`` must read zero. Then 14 matrices of one infinite or NaN row each, read and cleared after each: infinities of both signs from an infinite operand and from a product that overflows, NaNs from infinity times zero and from NaN operands of both signs, infinities of both signs met in one lane and in two, shares of both signs that overflow in one lane, and row sums of both signs that overflow from two finite shares. Then 64 trials of ``NONFINITE`` against its clear, 120 short matrices of one-record rows with one infinite row halfway, read while they stream with ``s_nz_tvalid`` held off 85% of the time, and last a matrix over 12 more windows with ``WINDOW_COUNT`` read across every swap.
     - ``ERROR.NONFINITE``, register reads, review finding 20

The ``reset_both`` run is given ``+verilator+rand+reset+2`` so that every register, memory and bench variable starts at a random value.

Figures
~~~~~~~

``workload`` prints ``FIGURE nnz_per_kcycle``, the product records taken per 1,000 cycles from the 200th accepted nonzero beat to the last, against the goal of 3,990. The run fails unless ``s_nz_tready`` has fallen before the 200th beat, so the input buffer is full and cannot hide a lost cycle. ``FIGURE tight_nnz_per_kcycle`` is the same rate on the 262-beat windows. The run also prints ``load_start_ns`` and ``load_end_ns`` around the first 1,500 cycles of the measured stretch, and ``idle_start_ns`` and ``idle_end_ns`` around an idle phase of the same length that starts 200 cycles after the last result of the 300-beat windows. The idle power check (``make target-power``) takes its activity between these times.

``bursts`` sends both bursts with ``s_nz_tvalid`` held high and fails if either takes more than 128 cycles at the port. It then compares the cycles from the first beat to the closing result beat of the 64 short rows with those of the 16 rows of four records, which carry few queue items. ``FIGURE burst_cycles`` is 128 plus that difference, and the run fails above 130.

Segments cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~

The results of traffic that a core reset cuts are not all defined. Every beat that leaves before the reset is still checked in order against the model, so the output must be an exact prefix of the expected results. The sources then drop the rest of that segment, and the next segment starts from the first cycle after the release and is checked exactly, registers included. Its ``SCRATCH`` must hold the value written in that first cycle. The first beat of each stream skips its idle cycles, so that it is offered in the first cycle too.

Errors against their clears
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial clears ``ERROR`` and sets one error a number of core cycles after a ``reg_clk`` edge, and raises an access to ``ERROR`` on the next ``reg_clk`` edge. In run ``errors`` the error is ``COL``, set by the release of a held beat. In run ``nonfinite`` it is ``NONFINITE``, set by an infinite or NaN row beat that waits at the result port with ``m_res_tready`` low until the delay has run. The delay runs from 0 to 31 cycles, once with a read and once with a write of one to the error's bit. Because both clocks keep a fixed phase, a read and a write started alike are performed in the same core cycle. A read misses the error only when the error is set no earlier than that cycle, so at every delay either the read saw the bit or the bit must be set after the write. The run fails on a delay where neither holds, which is an error lost to a clear in its own cycle, and when the reads do not both see and miss the error within the delays.

Reads while rows stream
~~~~~~~~~~~~~~~~~~~~~~~

In runs ``random`` and ``nonfinite`` the host reads registers in turn for as long as a segment streams, and each read is checked against bounds taken from the model's beats that the host has taken, once when the request rises and once when ``reg_ack`` is seen. Both runs have no core reset, so the counts run from power-on as the registers do.

================  ==================================  ==========================================
Register          At least (at the request)           At most (at the acknowledge)
================  ==================================  ==========================================
``NNZ_COUNT``     product records of the row beats    product records in the nonzero beats
``ROW_COUNT``     row beats                           row beats
``MATRIX_COUNT``  closing beats                       closing beats
``WINDOW_COUNT``  vector windows begun, less one      windows complete, and window-end beats plus one
================  ==================================  ==========================================

No counter may read less than at its last read. ``ERROR.NONFINITE`` must be set once an infinite or NaN row beat has been taken since the last clear, and clear while none has, and the other bits of ``ERROR`` must lie within the model's value at the end of the segment and never fall. A read that mixes bits of two values of a register falls outside these bounds once the value moves by a few counts within the read, and the streams are slow enough for that. ``WINDOW_COUNT`` moves only at a swap, so its reads in run ``nonfinite`` are raised once the vector stream has taken beat 241 of a window. The access then comes before the swap, which is seven cycles after the last vector beat while the marker waits, and the read data is captured after it.

A copy of release 1.6's RTL in which ``read_data[3]`` loads in every cycle fails ``random`` at both seeds on ``ROW_COUNT`` and ``nonfinite`` in its ``NONFINITE`` trials. With the trials' checks taken out, the reads of ``NNZ_COUNT``, ``ROW_COUNT``, ``MATRIX_COUNT`` and ``WINDOW_COUNT`` each fail ``nonfinite`` on their own (*Non-finite flag bench*). The fault is ``tests/cases/bench/read_data_bit3_free.patch``, which changes ``top/spmv_regport_core.sv`` and is applied with ``patch -p1`` inside a copy of ``rtl/``. It applies to release 1.7's ``rtl/`` as well, but has not been run on it.

Resets during a register write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 54 trials writes a new value to ``SCRATCH`` and asserts the reset 0 to 159 core cycles after ``reg_req`` rises, in steps of three cycles, so that every ``reg_clk`` cycle of the transfer is hit at two or three core phases. The host keeps ``reg_req`` high for three cycles after it sees ``reg_ack``. After the release ``SCRATCH`` is read and must hold:

=====================  ===========================================================================
Reset                  ``SCRATCH`` after the trial
=====================  ===========================================================================
``rst_n``              zero when ``reg_ack`` rose before the reset or at the first ``reg_clk`` edge after it, else the written value
``reg_rst_n``          the value before the trial or the written value
both                   zero
=====================  ===========================================================================

``ID`` is read after each trial to show that no stale read data or late acknowledge is left.

Service after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit f93bd67 every beat offered in the first cycle after a release of ``rst_n`` is taken by edge 4, and every request at the release is acknowledged by the eighth ``reg_clk`` edge, the held ones included, so the register port's bound has no margin. Run ``reset_core`` checks 8 nonzero beats, 55 vector beats and 66 requests, 11 of them held through the reset, and run ``reset_both`` checks 3 nonzero beats, 3 vector beats and the write after its last release. The top's synthesized and final netlists give the same counts and latest edges.

The faults below are patches in ``tests/cases/bench``, each applied with ``patch -p1`` inside a copy of ``rtl/``. The bench was run on each copy at commit f93bd67 with ``signoff run CONFIG --only design,bench -j 3``, where ``CONFIG`` is a copy of ``signoff/spmv_top.toml`` that names a copy of ``designs/spmv_top.json`` reading the patched files. Every other run passes.

===========================  ===========================================================  ===================================================================
Patch                        Change                                                       Runs that fail, with the message
===========================  ===========================================================  ===================================================================
``nz_ready_late.patch``      ``s_nz_tready`` low for 14 more cycles after the reset       ``reset_core`` and ``reset_both``: the nonzero beat offered in the first cycle after rst_n is not taken by clk edge 16 after the release
``vec_ready_late.patch``     ``s_vec_tready`` low for 14 more cycles after the reset      ``window``, ``reset_core`` and ``reset_both``: the vector beat offered in the first cycle after rst_n is not taken by clk edge 16 after the release
``core_ready_stage.patch``   a second ``reg_clk`` stage before ``core_ready``              ``reset_core`` at its first cut and ``reset_both`` at its last: a request raised at the release of rst_n was acknowledged 9 reg_clk edges after it
``held_request_late.patch``  a request that is high when the core reset reaches the       ``reset_core`` in the ``SCRATCH`` trials: a request held through rst_n was acknowledged 9 reg_clk edges after the release
                             register port starts one edge later after the release
===========================  ===========================================================  ===================================================================

With 13 cycles in place of 14 in ``nz_ready_late.patch`` the nonzero beats are taken at edge 16 and all twelve runs pass, so the check allows edge 16 and fails at edge 17.

Scan ports in functional runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run holds ``scan_en`` low and puts a new pseudo-random word on ``scan_in`` at every falling edge of ``clk``, while every result beat is compared with the model as usual. The word comes from a 64-bit xorshift generator of the bench, seeded from ``+seed``, so the ``$urandom`` draws that shape the traffic of each run are the same as without it. The same bench is what ``signoff`` simulates on the RTL, where the scan ports are not connected, and on the synthesized and final netlists, where the final netlist connects ``scan_in`` to the scan inputs of the chains. The lane's configuration runs this bench with the lane in place of each of the four lanes, so each lane's own ``scan_in`` is driven through ``scan_in[8k+8]`` to ``scan_in[8k+15]`` of the top.

These runs are what the functional mode's false paths on the scan ports rest on. The scan constraints of each level are:

===================  ============================================  ==============================================================
Constraints          ``scan_en``                                   ``scan_in``, ``scan_out``
===================  ============================================  ==============================================================
top, flow            free, 350 ps, multicycle 8 setup and 7 hold   625 ps (chain 7 against ``reg_clk``), multicycle 8 setup and 7 hold from ``scan_in[*]`` and to ``scan_out[*]``
top, ``func``        0 by case analysis                            625 ps, false path from ``scan_in[*]`` and to ``scan_out[*]``
top, ``shift``       1 by case analysis                            5,000 ps maximum and 0 minimum against the 10 ns clocks, no exception
lane, flow           free, 350 ps                                  350 ps, no exception
lane, ``func``       0 by case analysis                            350 ps, no exception
lane, ``shift``      1 by case analysis                            5,000 ps maximum and 0 minimum, no exception
===================  ============================================  ==============================================================

The multicycles of the top's flow constraints serve placement and repair only. Sign-off reads the ``func`` and ``shift`` files of each level alone, so in the shift mode it times every path from ``scan_in``, to ``scan_out`` and from ``scan_en`` at the 10 ns shift period without an exception. In the functional mode the top's false paths stand in for the case analysis on ``scan_en``, which does not reach through the lanes' timing views. They are safe only while no flop takes its scan input with ``scan_en`` low, and the random ``scan_in`` of every run is the test of that.

The check was seen to fail on a planted fault. A copy of ``spmv_lane.sv`` in which bit 0 of ``ent_value`` is XORed with the lane's ``scan_in[5]`` while ``scan_en`` is low fails the ``directed`` run at segment 0, result beat 6 (value ``3ff8000000000001`` against ``3ff8000000000000``). A copy of the bench that holds ``scan_in`` at zero fails with ``scan_in bits ffffffffff never toggled``, and one that raises ``scan_en`` fails with ``scan_en is not low in a functional run``. In the lane's recorded sign-off run of release 1.7 (*Release 1.7*) the gate-level check (``signoff`` gatesim) passes all twelve runs on the lane's synthesized and final netlists, each from four start states. With the bench of commit f93bd67, ``signoff run signoff/spmv_top.toml --only gatesim -j 3`` passes all twelve runs on the top's synthesized and final netlists of release 1.7, each from four start states, in 7.0 minutes.

Project tests
-------------

The project tests read ``rtl/`` directly, as the bench does. CI runs the model's tests, the gather latency test, the four-state check and the two checks of the RTL below, and the unit tests in ``tests/unit`` and ``tests/gating`` are outside CI.

Gather latency
~~~~~~~~~~~~~~

``tests/gather_latency/run.sh`` builds a Verilator bench of ``spmv_lane`` alone, loads a window through the vector port, completes the window handshake and sends one entry into the idle lane. It counts the rising edges from the one at which the port register takes ``ent_col`` to the one at which ``u_math.u_acc.acc_in_valid`` rises, both included, and prints ``gather_latency_cycles N``. It fails when N exceeds the limit, 9 by default or the first argument, and fails to build when the probed signal does not exist. ``tests/gather_latency/run.sh 8`` shows the failing case.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``tests/xcheck/run.sh`` simulates ``spmv_top`` in Icarus with the macro models of ``tb/macros`` and the kit's cell models, read from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` as libraries. Both resets are released, and then a register read, one vector window and one beat with TUSER and TLAST are sent. In every cycle after the release ``s_nz_tready``, ``s_vec_tready``, ``m_res_tvalid``, ``m_res_tlast`` and ``reg_ack`` must be 0 or 1. The run prints a summary and exits non-zero on any unknown value or when no result beat came out. ``tests/xcheck/run.sh +inject_x`` forces ``s_nz_tready`` to X for three cycles and shows the failing case.

Root clock gates
~~~~~~~~~~~~~~~~

``tests/gating/run.sh`` builds the bench twice, on ``rtl/`` and on the RTL frozen at commit 0a1aaa6, whose root-gate enables are combinational, and runs every bench run on both. The frozen copy is taken from that commit and gets the ECO's patch (``eco/nonfinite/rtl.patch``) and every change of ``rtl/`` since release 1.6, whose RTL is commit 11cf6dd with the same patch, so that both builds pass the same bench with the same timing. From the fourth ``clk`` edge after the core first enters reset, the test fails when the stream outputs, ``reg_ack`` or ``reg_rdata`` of the two builds differ at an edge or a gate is closed on an edge that the frozen RTL's gate passes. In the workload run it also fails when a gate is open in the idle window or its share of open edges in the load window rises by more than 15 points. ``FAULT=PATCH tests/gating/run.sh`` applies a patch of ``tests/cases/gating`` to a copy of ``rtl/``, and the test must then fail.

Core reset in the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``reg_clk`` side of the register port must see the core reset only at ``reg_clk`` edges, because the output of its core reset synchronizer falls between them. ``scripts/check_reset_cone.py`` reads the top's RTL with Yosys, flattened and with the lanes as black boxes, and follows the data, enable, reset and set inputs of every ``reg_clk`` register back through the logic to flop outputs and ports. A register fails when that cone holds ``rst_n`` or a flop that ``rst_n`` clears at once, at the flop's asynchronous pin or through another such flop. The two synchronizer stages take ``rst_n`` at their reset pins and are allowed. A flop listed with its reason in ``tests/cases/reset_cone/exempt.txt`` may take a stage's output as data, and the list holds ``u_regport.u_host.core_ready`` alone. The check passes on release 1.7's RTL in CI at commit eb169e5 and fails on release 1.6's RTL on 9 of its 13 ``reg_clk`` registers (*Release 1.7*).

Flops outside scan
~~~~~~~~~~~~~~~~~~

The scan swap leaves out every flop with an asynchronous reset or set. ``scripts/check_unscanned.py --level spmv_top`` lists those flops on the same Yosys read and fails unless the list equals ``tests/cases/unscanned/spmv_top.txt``, which names 19: the six stages of the three reset synchronizers, the four stages of the register port's two handshake synchronizers and the nine root-gate enables. ``--level spmv_lane`` compares the lane with ``spmv_lane.txt``, which names none. Both pass on release 1.7's RTL in CI at commit eb169e5. On release 1.6's RTL the top's check finds 56 such flops and fails on the 37 that the list leaves out (*Release 1.7*). The scan flush (``make target-scan-top``) compares the flops on no chain of the final netlist with the same list.

Not covered
-----------

- The credit counters and the partial-buffer occupancy are not visible at the ports. A lost credit shows only as a stall or a deadlock of a later run.
- ``ERROR.LANE`` is never set, because the credit protocol never overfills a lane FIFO, so only its zero value is checked.
- A closing beat carries the value zero, so no input can show that it never sets ``ERROR.NONFINITE``. Every NaN that the engine sends is the canonical positive NaN, so NaN results of both signs cannot be sent, and only NaN operands of both signs are.
- The lower bound of ``NNZ_COUNT`` during a read counts only the records of rows already returned, so a read that is low by fewer records than the rows in flight hold passes. The reads of ``WINDOW_COUNT`` straddle a swap only while the swap comes seven cycles after the last vector beat.
- The reads while rows stream are not run in a run with a core reset.
- A vector window of more than 256 beats without ``s_vec_tlast`` is checked only under the reading given in Reference model.
- The interface leaves the register port's access latency free except after a release of ``rst_n``. At their minimum lengths ``reg_rst_n`` is released 20 ns after ``rst_n``, so no request can be presented at the release of ``rst_n``, and after both resets the bound is checked only at the last release of run ``reset_both``, where the two are released at once. Other accesses are held only to the register port's service limit in the checks above.
- The return of the streams to service after ``rst_n`` is checked only where a beat is offered in the first cycle. No beat is offered after the 108 releases of the ``SCRATCH`` trials in runs ``reset_core`` and ``reset_both``, nor after the release at power-on in every run but ``reset_both``. After 47 of the 48 window trials of ``reset_core``, and after the resets before the case ``window_burst`` in run ``window``, only the vector stream is checked, since the nonzero beats wait for the whole window.
- Scan shift is covered by the project's scan shift simulation. The bench only shows that ``scan_in`` does not reach the results while ``scan_en`` is low, and it does not look at ``scan_out``, whose value in the functional mode the interface does not give.

Mutants
-------

The mutant and coverage figures of release 1.7 come from two runs of ``signoff``. The lane's are from its recorded sign-off run (*Release 1.7*, section The run from an empty build folder), which read the present RTL and bench. The top's are from the CI step ``top-function`` at commit eb169e5 (``signoff run signoff/spmv_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top-function``, *Release 1.7*, section Function checks). Its RTL is release 1.7's, and its bench lacks only the bound of eight ``reg_clk`` edges on the write after a release of ``rst_n``. All twelve runs pass in both. With the checks of section Service after a core reset, ``signoff run signoff/spmv_top.toml --only lock,design,bench,mutants,coverage -j 3`` and the same for ``spmv_lane`` at commit f93bd67 give the same figures and survivors (14.0 and 6.2 minutes on three cores). The limits are 85% of all mutants and 70% of the control mutants.

=====  ============  ===============  ========================  ====================  ===================
Level  All mutants   Control mutants  Lines                     Branches              Run
=====  ============  ===============  ========================  ====================  ===================
lane   27 of 30      19 of 20         403 of 405 (99.51%)       180 of 181 (99.45%)   recorded sign-off
top    29 of 30      18 of 20         1,187 of 1,192 (99.58%)   490 of 493 (99.39%)   CI at eb169e5
=====  ============  ===============  ========================  ====================  ===================

The counts leave out the mutants that the tool proved equivalent, one in each draw of the lane and two and four at the top, and one of the top's that it set aside by its own rule without proof (mutant 24, the chip enable of a window macro held at 1). The lines and branches that no run reaches are the lane FIFO's overflow (``spmv_lane_entry.sv`` line 123, see Not covered) and, at the top, the default case of ``head_index_part`` in ``spmv_collect.sv`` (line 137) and the item kind of all ones in ``item_entries`` of ``spmv_rowq.sv`` (line 72).

The top's draw holds no mutant of the ``ERROR.NONFINITE`` logic. Two made by hand in ``spmv_collect_out.sv`` were caught by run ``nonfinite`` alone on release 1.6's RTL, whose logic for the flag is release 1.7's (*Non-finite flag bench*). The exponent test without bit 52 fails the finite segment (``ERROR`` reads 0x08, expected 0), and ``nonfinite_sent`` without ``taken`` fails the ``NONFINITE`` trials.

The seven survivors change nothing that a port of the engine shows, for the reasons below, and each argument covers every input, not only the bench's. Two of them, top 18 and top 93, only keep a root gate open on more edges. A run that told such a mutant apart from the design would show a register that keeps its value only because its gate is closed, and gating is a power measure that the specification does not let change what the ports show. This is the design's rule and is not proved here, and only power changes while it holds. ``tests/gating`` holds both as fault patches (``ready_seen_stuck.patch`` and ``reset_hold_stuck.patch``). Each failed that test on the RTL of the freeze (*RTL freeze*). On release 1.7's RTL the vector broadcast's gate is open on 100.00% of the workload's load window, against 87.33% with the frozen RTL, because pending swaps hold it open, so the load share cannot tell top 18 apart. The test therefore also traces ``win_ready`` and ``win_swapped`` and fails on any edge at which the current gate is open, the frozen one closed and no open lane has a swap pending (its ``win_ready`` of the cycle before differs from its ``win_swapped``). Release 1.7's RTL has no such edge in any of the 12 runs (its added edges are 655 in ``window``, 131 in ``bursts`` and 874 in ``workload``, each with a swap pending). ``ready_seen_stuck.patch`` fails all 12 runs (595 such edges in ``workload``), and ``reset_hold_stuck.patch`` fails ``workload`` with every gate open in the idle window and the other 11 runs on this rule.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - lane 12, ``spmv_retire.sv`` line 191, bit 0 of the constant in ``$signed(exponent) <= -13'sd1``
     - Yosys reads the constant as a one-bit signed one, so the mutant compares ``exponent <= 0``. The two differ only when the biased exponent of the share's leading one is exactly 0 and the rounding carries, where the design gives the smallest normal and the mutant gives zero. A carry needs all 52 kept fraction bits set, and at that exponent the lowest of them weighs 2 to the -1075. Every product that reaches the accumulator is zero or a normal FP64 value, because subnormal products are flushed, so it is a whole multiple of 2 to the -1074. Sums keep that, and so does the accumulator's truncation, which clears the bits below a power of two. The bit of weight 2 to the -1075 is therefore always zero, and no input makes the two compares differ where they are used.
   * - lane 26, ``spmv_retire.sv`` line 70, ``left_found`` of node 31 at level 2 of the trailing-zero tree stuck at 1
     - The node covers sum bits 124 to 127. With the fault the count is still exact whenever a bit below 124 is set. Otherwise it reads between 124 and 127 where the true count is 124 or more (an all-zero sum takes the zero path and is not counted). The count only feeds the sticky bit, which is set when the leading and trailing zeros together are fewer than 106, so any count of 124 or more leaves it clear in both versions.
   * - lane 20, ``spmv_lane_window.sv`` line 211, the load condition ``read_valid & read_has_rec`` of ``operand_x`` stuck at 1
     - ``operand_x`` then also loads for an entry without a record and in idle cycles. The multiplier takes its operands only when ``in_valid`` (``operand_valid``) is high, and for an entry with a record both versions load the same value at the same edge. For an entry without a record, the product's NaN, infinity and normal flags all carry ``in_has_rec`` and are zero, and every data register of the multiplier and the accumulator loads only under the normal flag. The one register that still takes the operand is the product's sign, and the accumulator reads the sign only together with the infinity or normal flag. No share, and so no port, changes.
   * - lane 104, ``spmv_lane_window.sv`` line 80, the reset of ``win_swapped``
     - At the first edge of the lane's reset ``ready`` is cleared. From the second edge on no swap can set ``win_swapped``, since a swap needs ``ready``, and the rule that drops the flag while ``ready`` is low clears it. The flag can therefore differ only between the first two edges of the lane's reset, and the lane's own ``lane_busy`` register is in reset at those edges. The lane's reset is the top's synchronized ``rst_n`` two registers later (the stage beside the lane and the lane's port register), so the top's registers that read ``win_swapped`` (in the vector broadcast and the gate control) are already in reset at those edges and stay in reset for at least 16 cycles, while the root-gate enables are held at 1. The same holds from a random start.
   * - top 18, ``spmv_gate_ctrl.sv`` line 108, lane 1's sample of ``win_ready`` stuck at 1 in ``ready_seen``
     - ``ready_seen`` is reset to zero in both versions and feeds only the vector broadcast's gate term ``lane_enable & (ready_seen ^ win_swapped)``, which is ORed into that gate's enable. With bit 1 held at 1 outside reset, lane 1's part of the term is true while lane 1's gate is open and its ``win_swapped`` is low. That adds edges at which the gate is open. It also drops the term where the design's sample is low and ``win_swapped`` high. That happens only after the vector broadcast has lowered ``win_ready`` to all four lanes once all have swapped, and until the lanes drop ``win_swapped``. Then every lane's sample is low and every ``win_swapped`` high, and the change of ``win_ready`` has opened every lane's gate through its event term, so lanes 0, 2 and 3 keep the term true. The mutant therefore only adds edges at which the vector broadcast's root gate is open, and the input of no other register changes.
   * - top 93, ``spmv_gate_ctrl.sv`` line 60, bit 1 of the next reset hold count stuck at 1
     - The count then runs 8, 7, 6, 7, 6 and never reaches zero, so the reset term holds all nine root gates open for good. In the RTL ``scan_en`` reaches only the test enables of the root gates, so the engine then behaves exactly as with ``scan_en`` high, with every clock running.
   * - top 96, ``spmv_retire.sv`` line 230 in lane 1, the reset of ``out_valid``
     - At the first edge of the lane's reset ``out_valid`` then repeats the last ``r2_valid``, so a share may be written into entry 0 of the partial buffer at the second edge. The buffer's pointers and its count of stored partials are in reset from the first edge on, so that write is not counted, and from the second edge ``out_valid`` is zero again. A stored partial is read only after the count has risen, so the first share after the reset rewrites entry 0 before it is read, and the stale word is never seen.
