Roding-SpMV implementation plan
===============================

Roding-SpMV is one engine of a scientific-computing accelerator. It multiplies a sparse matrix, streamed as nonzero records, by a dense vector held in on-chip windows, and returns one FP64 result for each nonempty matrix row. Four identical lanes each take one record slot of every input beat, so four nonzeros are consumed in every cycle. The design is built for ASAP7 at 800 MHz in two levels. ``spmv_lane`` is a hardened partition, placed four times in ``spmv_top`` as ``u_lane0`` (south) to ``u_lane3`` (north).

This document is the specification of the block, at release 1.7. The ports, the register map and the rules that a host must follow are given in *Roding-SpMV interface*. The faults found in the first floorplan and their fixes are listed in *Roding-SpMV design review*.

Names
-----

=====================  =====================================================
Item                   Name
=====================  =====================================================
Levels                 ``spmv_lane``, ``spmv_top``
Lane instances         ``u_lane0`` to ``u_lane3``, lane 0 at the south
Clocks                 ``clk`` (core, 1.25 ns), ``reg_clk`` (register port, 10 ns, asynchronous to ``clk``)
Resets                 ``rst_n`` (core), ``reg_rst_n`` (register port), active low, asynchronous at the top
Modes                  ``func``, ``shift`` (both clocks at 10 ns, ``scan_en`` held at 1)
Top port prefixes      ``s_nz_``, ``s_vec_``, ``m_res_``, ``reg_``, ``scan_``
=====================  =====================================================

Data formats
------------

A nonzero beat on ``s_nz_tdata`` holds four 96-bit records. Record slot *j* occupies bits 96j+95 to 96j and always goes to lane *j*.

==========  ==================================================================
Bits        Field
==========  ==================================================================
63:0        FP64 value
94:64       column index (31 bits)
95          row-end flag
==========  ==================================================================

Record *j* is present when ``s_nz_tkeep[12j]`` is set, and the other eleven bits of its group are ignored. ``s_nz_tuser[0]`` marks the last beat of a vector window and ``s_nz_tlast`` the last beat of a matrix. A present record whose column index is all ones (``31'h7FFF_FFFF``) is a row-index record. It carries no product, its row-end flag is ignored, and bits 31:0 of its value field give the index of the next row. Every other present record is a product record.

A vector beat on ``s_vec_tdata`` holds two FP64 entries of the window, entry 2a in bits 63:0 and entry 2a+1 in bits 127:64, where a is the beat's position in the window (0 to 255). A window is 512 entries, sent as 256 beats with ``s_vec_tlast`` on the last.

A result beat on ``m_res_tdata`` holds the row sum in bits 63:0, the row index in bits 95:64 and the row's count of product records in bits 127:96, saturated at 2,047.

Rows, windows and matrices
--------------------------

The records of the stream are taken in beat order and, within a beat, from slot 0 to slot 3. A row is a run of product records that ends at a product record with its row-end flag set. Three events also end the open row, if there is one, as if its last product record had carried the flag: a row-index record, a window-end beat (after all of its records) and a matrix-end beat (after all of its records). A row that is ended this way sets the sticky error ``ERROR.ROW_OPEN``. A row always holds at least one product record, and an empty row is simply not sent.

The engine numbers rows with a row index R. R is zero after reset and after every matrix end. Each completed row takes the index R, and R then increases by one. A row-index record sets R to the value it carries, for the row that starts after it.

A matrix that is wider than one window is sent as one pass for each window. Each pass lists only the rows that have nonzeros in that window, with a row-index record wherever the index jumps. Results of one row from several windows carry the same row index, and are added downstream (see *Roding-SpMV interface*, section Integration).

Window numbers count the windows of a matrix. The window number is zero after reset and after a matrix end, and increases by one after each window-end beat that does not also end the matrix. A product record whose column bits 30:9 differ from the window number sets the sticky error ``ERROR.COL``. The product is still formed, with column bits 8:0.

After the last row of each matrix, the engine sends one closing beat with ``m_res_tlast`` set, value zero, row index ``32'hFFFF_FFFF`` and count zero. Only closing beats carry ``m_res_tlast``. A matrix with no product records gives the closing beat alone. Results leave in row order, and each closing beat follows every row of its matrix.

Data flow
---------

1. The input buffer (six 64x64 1R1W macros, one 64-bit column each, 64 beats deep) takes the nonzero stream behind an input register and absorbs stalls.
2. The distributor holds one beat of look-ahead. From two consecutive beats it computes, for every lane, whether the lane's open share of a row closes after its current entry. Every beat that it sends gives every lane exactly one entry, with or without a record, so the four lanes stay in step. A beat is sent only when all four lanes hold an entry credit. A beat with its window-end flag or with ``s_nz_tlast`` is sent without waiting for the next beat, because it closes every row open in it. The distributor also checks column windows and writes, in row order, one item for each completed row, row-index record and matrix end into the row-length queue.
3. Each lane gathers ``x[col]`` from its window, multiplies, accumulates and retires its share of each row as one FP64 partial, in row order, through its partial buffer (64x64 1R1W) to the top.
4. The collector reads one queue item per cycle. For a row it waits for one partial from each lane in the row's lane mask, sums them, rounds once and writes the result buffer (two 128x64 1R1W, 128 entries). Results leave in row order, at most one per cycle.

The vector broadcast takes the vector stream and writes each beat into the shadow half of all four lanes, through one register copy beside each lane. Its beat counter and input register run on the clock ahead of its root gate, like the input buffer's. Its window state sees a taken beat one edge later, from the input register, so ``s_vec_tready`` is held low for the one cycle after a window's last beat is taken, until the window state has marked the half as full.

Lane
----

Entries
~~~~~~~

The top sends one entry to a lane with ``ent_valid``. An entry carries ``ent_has_rec`` (a product record is present), ``ent_value``, ``ent_col[8:0]``, ``ent_close`` (the lane's open share closes after this entry, including this entry's record) and ``ent_win_end`` (the last entry of a window, called the marker). Row-index records and absent records reach the lane as entries without a record. The distributor sets ``ent_close`` only for a lane that holds at least one product record of the closing row, so every close produces exactly one partial, and the row's lane mask is the set of lanes that received its close.

The lane holds the entries in a FIFO of ``LANE_FIFO_DEPTH`` entries (16, set at first synthesis within the accepted 6 to 16) behind the entry port register. It pulses ``ent_credit`` once for each entry that leaves the FIFO or bypasses it. The top starts with ``LANE_FIFO_DEPTH`` credits for each lane and sends a beat only when all four lanes hold one. The credit loop is five cycles (top register, lane port register, issue, credit register, top counter), so a depth of six or more sustains one entry per cycle.

Issue
~~~~~

The lane issues at most one entry per cycle, from the FIFO head or, when the FIFO is empty, directly from the port register. An entry issues only when all of these hold:

- the active half of the window is loaded and no swap is pending (see Window handover),
- the partial buffer has room for every close already in flight plus one.

Nothing inside the lane stalls after issue.

Pipeline and gather latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===================================================================
Cycle  Stage
=====  ===================================================================
1      entry port register
2      FIFO or bypass, and issue, with the address, bank and half selects set up to the macros, which latch the address at the end of the cycle
3      SRAM read, bank and half select, operand register
4      multiplier: Booth recoding
5      multiplier: first compressor stage
6      multiplier: second compressor stage
7      multiplier: final add and round
8      product register (special values and the accumulator's alignment)
9      accumulator input register
=====  ===================================================================

The gather latency is counted from the rising edge at which the lane's port register takes ``ent_col`` (cycle 1) to the edge at which the accumulator input register takes the product (cycle 9), both included, so it is 9 cycles without contention. The bank and half selects are registered in cycle 2 beside the address, so only two levels of select logic follow the macro output in cycle 3. The accumulator updates its sum in the cycle after cycle 9. A close then passes three retire stages (leading-one count, normalize shift, round) into the partial buffer.

Window handover
~~~~~~~~~~~~~~~

Each lane holds 1,024 FP64 entries in four ``fakeram_256x64`` macros, as two halves of two macros. Within a half, even entries sit in one macro and odd entries in the other, at address ``col[8:1]``, so one vector beat writes both macros of the shadow half at one address. A gather reads the active half at ``col[8:1]``, with chip enable only on the macro that ``col[0]`` selects. The shadow half is never read and the active half is never written, so vector writes and gathers never meet on a macro.

The halves change by a four-phase handshake between the vector broadcast and each lane, on two levels: ``win_ready`` to the lane (the shadow half holds a complete window) and ``win_swapped`` from it. The lane keeps ``active`` (the active half), ``active_loaded`` (zero after reset) and ``swap_pending`` (one after reset).

1. An entry issues only when ``active_loaded`` is one and ``swap_pending`` is zero. The marker issues under the same rule, at once, and gathers from the active half, so the last rows of a window close without another vector load. If the lane cannot swap in the marker's cycle, ``swap_pending`` is set, and later entries, which belong to the next window, wait for the swap.
2. The lane swaps when ``swap_pending`` is one or the marker issues, its registered ``win_ready`` is one, ``win_swapped`` is zero and no vector write is pending inside the lane. Then ``active`` inverts, ``active_loaded`` becomes one, ``swap_pending`` becomes zero and ``win_swapped`` rises. ``active`` changes only at the edge that ends the marker's issue cycle, so the marker gathers from the old half and the first entry of the next window can issue in the next cycle, from the new half.
3. The lane drops ``win_swapped`` when its registered ``win_ready`` is zero.
4. The broadcast writes the first window after reset into half 1. It may write into a half once every lane has reported ``win_swapped`` for the window before, since the swap has released that half.
5. After the last write of a window the broadcast raises ``win_ready`` to every lane, and drops it once all four have raised ``win_swapped``. It raises ``win_ready`` again only after all four have dropped ``win_swapped``.

The handover latency L is the number of cycles from the swap of the last lane to the first write of the next window into that lane. L is 6 cycles in the RTL (lane ``win_swapped`` register, top sample register, ``s_vec_tready`` register, input register, lane register copy, lane port register). These rules are checked in two Murphi models (see *Roding-SpMV protocol models*).

Partials and lane state
~~~~~~~~~~~~~~~~~~~~~~~

A closed share is rounded to FP64 (see Arithmetic) and written into the partial buffer (``fakeregfile_64x64``, 64 entries). The lane sends one partial with ``part_valid`` and ``part_value`` when it holds a partial credit. It starts with ``PART_CREDITS`` (8) credits, which is the depth of its receive buffer at the top, and each ``part_credit`` pulse returns one.

``lane_busy`` is a registered output. It is low only when the lane is drained and blocked: no valid entry in the port register or in any pipeline stage up to the partial-buffer write, no entry in the FIFO that can issue, no partial that it can send, and no swap or ``win_swapped`` change that it can make. ``lane_error`` is a sticky registered output, set when an entry arrives while the FIFO is full, which the credit protocol never allows.

Arithmetic
----------

Every step below is bit exact, and the reference model in ``model/`` reproduces it.

Rounding to FP64
~~~~~~~~~~~~~~~~

Each rounding in the design takes a nonzero integer X with a sign and a scale S, whose value is X times 2 to the S. Let m be the position of the leading one of ``|X|``. If m is at most 52 the significand is ``|X|`` shifted left by 52 - m. Otherwise it is bits m to m-52 of ``|X|``, rounded to nearest even on the guard bit (bit m-53) and the sticky OR of all bits below it. A carry out of the rounding gives the significand 2 to the 52 and increases m by one. The biased exponent is then E = m + S + 1023. E of 2,047 or more gives infinity of the sign, and E of zero or less gives zero of the sign (flush to zero after rounding). No subnormal number is ever produced.

Products
~~~~~~~~

Products are IEEE binary64 with round to nearest even, with these rules:

- An operand with a biased exponent of zero (zero or subnormal) is zero.
- A NaN operand, or infinity times zero, gives the canonical NaN ``64'h7FF8_0000_0000_0000``.
- Infinity times a nonzero finite number, or times infinity, gives infinity with the XOR of the signs.
- Zero times a finite number gives zero with the XOR of the signs.
- Two normal operands with significands Ma and Mb (hidden bit included) and biased exponents Ea and Eb give X = Ma times Mb and S = Ea + Eb - 2150, rounded as above.

Accumulator
~~~~~~~~~~~

The accumulator keeps the running sum of a lane's share as a 160-bit two's-complement integer A with a block exponent B in steps of 32 bits, so alignment is a shift by a multiple of 32 and the add loop closes in one cycle. The value of the sum is A times 2 to the 32(B-1) - 1074. Flags record a NaN product, a positive infinity and a negative infinity, and ``empty`` records that no normal product has been added.

A normal product with sign s, biased exponent E and significand M (hidden bit included) gives t = E - 1, b = t[10:5] and r = t[4:0], and enters as Q, the 160-bit two's complement of M shifted left by r + 32, negated when s is one. The magnitude of Q is below 2 to the 116. Then:

- if ``empty`` is set, A takes Q and B takes b,
- otherwise, with d = b - B, a positive d gives A = (A >>> 32 min(d, 5)) + Q and B = b, a zero d gives A = A + Q, and a negative d gives A = A + (Q >>> 32 min(-d, 5)).

Here ``>>>`` is an arithmetic right shift, and a shift of 160 leaves only sign bits. Zero products change nothing. A share of up to 2 to the 43 products cannot overflow A.

A close rounds the share. A NaN product, or both infinities, gives the canonical NaN. Otherwise one infinity gives that infinity. Otherwise an empty share, or A equal to zero, gives positive zero. Otherwise A is rounded with S = 32(B-1) - 1074.

Each add drops less than one unit of A's least significant bit, and that bit weighs at most 2 to the -84 of the largest product in the share. The share before its rounding is therefore within n times 2 to the -84 of the largest product of the exact sum of its n products. Terms that a cancellation leaves far below the largest product can be lost in full, as this bound allows.

Row sum
~~~~~~~

The collector adds the shares of the lanes in a row's mask, each already rounded to FP64, so a share that overflows gives an infinite result even where the exact row sum is finite, as in any fixed order of summation. A NaN share, or shares of both infinities, give the canonical NaN, and otherwise an infinite share gives that infinity. Zero shares are ignored, and a row whose shares are all zero gives positive zero. Otherwise let e be the largest biased exponent of the nonzero shares. Each share with significand M and biased exponent E becomes the magnitude (M shifted left by 72) shifted right by e - E, truncated, and then takes its sign. The sum X of these four 128-bit terms is exact. A zero X gives positive zero, and any other X is rounded with S = e - 1147. Truncation loses less than 2 to the -72 of the largest share per term before the single rounding.

Top
---

Input buffer
~~~~~~~~~~~~

The input register takes a beat when ``s_nz_tvalid`` and ``s_nz_tready`` are both high. The buffer stores each beat's 384 data bits across six ``fakeregfile_64x64`` columns, column c holding bits 64c+63 to 64c. Slot 0 reads columns 0 and 1, slot 1 columns 1 and 2, slot 2 columns 3 and 4, and slot 3 columns 4 and 5, so columns 1 and 4 are shared by two slots. The four presence bits, the window-end flag and the matrix-end flag of each beat are kept in flops beside the read pointer. ``s_nz_tready`` is registered and falls while the buffer cannot take the beats that may already be in flight. The input register runs on the clock ahead of the input buffer's root gate, so a beat is taken while the gate is closed, and the register's valid flag opens the gate for the next edge. The gate closes only with the buffer empty, when ``s_nz_tready`` is high and stays correct while the buffer's own registers are stopped.

Distributor
~~~~~~~~~~~

The distributor reads one beat per cycle and holds it until the next beat is present, or sends it at once when it carries the window-end or matrix-end flag. For lane *j* it keeps ``open[j]``, whether the lane holds product records of the open row, and it sets ``ent_close`` on lane *j*'s entry of beat n when ``open[j]`` (after that entry's own record) is set and a row ends at any position from slot *j* of beat n up to slot *j* - 1 of beat n+1, or when beat n ends the window or the matrix. It keeps the mask and count of the open row, checks column windows, and writes the queue items of each beat in row order. A beat that yields more than four queue items is taken over more than one cycle. The distributor sends entries from registers, one copy beside each lane.

Row-length queue
~~~~~~~~~~~~~~~~

The queue is one single-ported ``fakeram7_256x32``. Each 32-bit word holds two 16-bit items, the first in bits 15:0. A 16-entry flop buffer in front of it takes up to four items per cycle from the distributor, and a small buffer behind it feeds the collector. Reads and writes share the port. A read is made when the collector's buffer runs low and the queue holds a word, and every other cycle serves a write, so spare read cycles carry writes. Items leave in the order in which they were written.

===========  =================================================================
Bits 15:12   Item
===========  =================================================================
``0xxx``     row with a count: bits 14:11 lane mask, bits 10:0 count (saturated at 2,047)
``11nn``     up to three rows that each hold at most one product record in every lane: nn + 1 rows (nn of 3 is an empty item), row i's lane mask in bits 4i+3 to 4i, and the count of each row is the number of ones in its mask
``1000``     matrix end
``1001``     row index bits 11:0, which also clears bits 31:12
``1010``     row index bits 23:12
``1011``     row index bits 31:24 (in bits 7:0)
===========  =================================================================

A row-index record writes the low item, then the middle and high items only where those bits are nonzero. Rows that need only their mask are packed three to an item, so a burst of one-record rows takes a quarter of the queue bandwidth of one item a row. The buffer holds 16 items and the queue 512, which covers the rows that can be in flight (four partial buffers of 64, the lane pipelines and the receive buffers). When the flop buffer is full the distributor waits, so the queue never overflows.

Collector and result buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The collector holds one receive buffer of ``PART_CREDITS`` partials for each lane, and returns a ``part_credit`` pulse for each partial that it takes. It takes one item per cycle. A row item waits until every lane in its mask has a partial and the result buffer has room, then takes those partials into the sum pipeline (see Row sum), and its result takes the index R. Index items set R, and a matrix-end item queues a closing beat and clears R. The result buffer (two ``fakeregfile_128x64``, the value in one, and the index, count and closing flag in the other, 128 entries) feeds a registered output stage with a skid buffer.

The output stage registers one-cycle pulses for the register port in the cycle after a beat is taken: ``row_sent`` for a row beat, ``matrix_sent`` for a closing beat, and ``nonfinite_sent`` for a row beat whose value has a biased exponent of all ones (an infinity or a NaN). ``nonfinite_sent`` is therefore never high without ``row_sent``, and a closing beat, whose value is zero, never raises it.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge on ``reg_clk``. Its ``reg_clk`` side has the states IDLE, LOAD, WAIT and ACKED. A ``reg_req`` seen in IDLE moves it to LOAD once the core is out of reset and the core's acknowledge is seen low. In LOAD the write flag, address and write data are loaded into held flops, and the request to the core rises at the edge that leaves LOAD for WAIT. The request crosses into the core by a two-flop synchronizer, and the core samples the held fields when the synchronized request rises. The core performs the access in one cycle, holds the read data and raises its acknowledge, which crosses back by a two-flop synchronizer. The read data register loads only in the cycle in which a read is performed, so every bit of a read comes from that one cycle, although the ``reg_clk`` side takes it 16 to 24 core cycles later. The ``reg_clk`` side captures the read data into its own flops when the synchronized acknowledge rises, moves to ACKED and raises ``reg_ack``, and it returns to IDLE and drops ``reg_ack`` when ``reg_req`` falls. The registers are listed in *Roding-SpMV interface*.

The error flags are sticky core flops. Each is set by its source (``err_col``, ``err_row_open``, ``err_vec_len``, ``nonfinite_sent``, ``lane_error``) and cleared by a write of one to its bit, and a source that is high in the cycle of the clear wins. ``NONFINITE`` is ``error_flags[3]``.

Memories
--------

=================  ======================  ==================  =====  =====
Function           Macro                   Count               Level  Ports
=================  ======================  ==================  =====  =====
vector window      ``fakeram_256x64``      4 per lane, 16      lane   1RW
partial buffer     ``fakeregfile_64x64``   1 per lane, 4       lane   1R1W
input buffer       ``fakeregfile_64x64``   6                   top    1R1W
row-length queue   ``fakeram7_256x32``     1                   top    1RW
result buffer      ``fakeregfile_128x64``  2                   top    1R1W
=================  ======================  ==================  =====  =====

That is 29 macros. Every macro sits behind a wrapper in ``rtl/common``. The build assembles its run-time macro set from the kit by a script that leaves ``fakeram_256x128`` out, because that shape is withdrawn, and a check fails on any instance of it at any level. The read data of every macro is taken into a register in the cycle after the read, because the macros do not hold it. The SRAM timing views are typical only, so every timing figure that rests on a macro is an estimate.

Clocks, resets, gating and scan
-------------------------------

Clocks
~~~~~~

``clk`` is the core clock at 1.25 ns and ``reg_clk`` the register port clock at 10 ns, asynchronous to it. The only paths between them are the register port's request, acknowledge and qualified data and the core reset's synchronizer into the ``reg_clk`` domain. In ``shift`` both clocks run at 10 ns.

Clock tree
~~~~~~~~~~

The clock root stands at ``clk``, at the middle of the east edge, in a 10.8 um fence with the nine root gates. No clock net of the top is drawn across a lane, because over a lane the top owns only M7, which is vertical, and a clock wire there would couple into the lane's own routing below it and sit outside the lane's timing view. Every clock branch with loads in the west strip leaves the east strip on a trunk of repeaters, at most 40 um apart, placed in the channel between lanes 1 and 2, which is level with the root. There is one trunk for the stream input registers, one for the other free registers, and one for each unit gate with loads in the west strip. The tree below each trunk stays in the west strip and the channels. Each lane's ``clk`` pin is on the lane's east edge, so its root gate reaches it through the east strip alone, with a repeater every 40 um. The free registers of the east strip and the south margin hang on a head buffer beside the root gates.

Clock nets of the top are routed on M4 to M7: M4 and M6 carry the horizontal runs in the channels and margins, and M5 and M7 the vertical runs in the strips. The trunks and the nets from the lane gates to the lanes take a non-default rule of twice the spacing at the default width, since the technology's width tables on M4 to M7 allow no wire of twice the default width; the trees below them take the default rule. Each branch (a root gate, or a head on the root net, with all below it) is balanced at SS against each lane's flops, which take the clock at the lane's ``clk`` pin plus the mean of the lane's timing view's shortest and longest insertion delay, and the stream input registers stand 25 ps ahead of the rest, because their input delays count from the flops' mean with no minimum.

Clock gating
~~~~~~~~~~~~

The core clock enters at the centre of the east edge. Next to the root stand one clock gate for each lane and one for each top unit (input buffer, distributor, vector broadcast, row-length queue, collector), each an integrated clock gate behind ``spmv_clock_gate``. Every lane's ``clk`` pin is driven by its root gate. ``scan_en`` reaches every gate on its test-enable pin.

A lane's gate is enabled by its registered ``lane_busy``, by any entry, vector write, ``win_ready`` change or ``part_credit`` pulse sent to the lane within the last four cycles, and from reset until eight cycles after its release. A lane that is blocked with its pipeline drained, such as one whose marker waits for a vector window that never comes, therefore stops its clock although entry credits are outstanding, and every event that can unblock it restarts the clock before the lane's port register must take it. The four-cycle window covers the top's event register, the lane's port register, its ``lane_busy`` register and the top's sample of it. A unit's gate is enabled by its registered busy flag, by the work sent to it (entries, queue items, partials, credits), for the input buffer and the vector broadcast by the valid flag of their input registers, and by the same terms one cycle late. No input port reaches a gate's enable: a gate beside the clock root sees the port's input delay with almost no clock latency to cover it, and the first top clock tree failed that gating check at the slow corner by 168 ps while the enables took ``s_nz_tvalid`` and ``s_vec_tvalid`` from the ports.

Registers with an enable inside the units are gated by synthesis (one gate for each enable), so the register port's ungated control, the gate control and the synchronizers are the only flops that no gate reaches. Idle power, with streams stalled and clocks running, is then leakage plus the clock trunk up to the root gates.

Enable flops
^^^^^^^^^^^^

Every root gate's enable is the output of a flop in ``spmv_gate_ctrl``, on the ungated ``clk``, with no logic between the flop and the gate. A gate at the root takes its clock about 450 ps before the gated flops whose state decides its enable (0.26 ns against 0.72 ns in the routed top), so logic between those flops and the gate has about 0.8 ns. The routed top from the frozen RTL missed setup by 19.9 ps at SS on that path, from the collector's ``matrix_sent`` through its busy logic and the enable's OR tree into ``u_gate_collect``.

The flop takes at edge k the enable that the gate needs after edge k, so the gate passes every edge that it passed when the enable was combinational. Its input is therefore built from the next values of the terms: the D side of a register where that is a few gates deep, or otherwise a term that is known one cycle earlier and is high whenever the next value is. Because every unit's terms also count one cycle late, the next value of a unit's contents can be bounded by the terms of the present cycle, which are part of the enable already. The flops are set at once by the core reset, so every root gate is enabled from its assertion. Like the synchronizers, they keep that asynchronous set and are not scanned.

================  ==================================  ================================================================================================  ====================
Gate              Term                                Next value                                                                                        Reason
================  ==================================  ================================================================================================  ====================
lane k            entry                               the distributor's send                                                                            D side of ``ent_valid``
lane k            vector write, ``win_ready`` change  the broadcast's event                                                                             D side of ``vec_event``
lane k            ``part_credit``                     the collector's take of the lane's share                                                          D side of the receive buffer's credit register
lane k            hold, ``lane_busy`` sample          present events and ``lane_busy``                                                                  these registers load from them
input buffer      input valid                         the stream's accept                                                                               D side of the input register's valid flag
input buffer      busy                                present busy and input valid                                                                      the buffer holds a beat after an edge only if it held one or a valid input before it
distributor       busy, ``ent_credit``                present busy                                                                                      a held beat, an item and an outstanding credit each keep the busy flag high
distributor       ``beat_valid``                      the input buffer holds a beat                                                                     the buffer's read raises ``beat_valid`` only then
vector broadcast  input valid                         the stream's accept                                                                               D side of the input register's valid flag
vector broadcast  busy                                the broadcast's busy                                                                              D side of the busy register
vector broadcast  ``win_swapped`` change              the lane's gate enable, and its ``win_ready`` of the cycle before unequal to its ``win_swapped``  a lane changes ``win_swapped`` only on an edge that its gate passes, and only while its port register of ``win_ready`` differs from it
row-length queue  busy                                present busy and items                                                                            the queue holds an item after an edge only if it held or took one before it
row-length queue  items                               the distributor's item stage valid and the queue's ready                                          these load the item register
collector         busy                                present busy, ``q_valid`` and ``part_valid``                                                      the collector holds work after an edge only if it held or took some before it
collector         ``q_valid``                         the queue's read side holds an item                                                               the queue's output register loads only then
collector         ``part_valid``                      the lane's ``lane_busy``                                                                          a partial leaves the lane one cycle after the read that also sets ``lane_busy``
================  ==================================  ================================================================================================  ====================

Three of these terms hold a gate open longer than the combinational enable did. None of them is high once the lanes have drained, so idle power is unchanged a few cycles after the work ends:

- the vector broadcast's ``win_swapped`` term, while a loaded window waits for a running lane to reach its marker,
- the collector's ``part_valid`` term, while a lane works with no partial on its way,
- the collector's ``q_valid`` term, for one cycle when the queue's read side drops an empty packed item.

In the load phase of the sustained workload they may raise a gate's share of enabled cycles by at most 15 percentage points over the combinational enables of the frozen RTL.

The logic ahead of each enable flop runs from gated flops to the flop, so it carries the same 450 ps if the flop is placed on the early branch beside its gate. If the flop keeps the clock arrival of the flops around it, its output carries the 450 ps on the short wire to the gate instead. The deepest input is the collector's take of a share (a receive buffer's head occupied, every share of the row present, room in the result buffer), about six gate levels as counted from the RTL. The input buffer's and the vector broadcast's flops take the stream's accept, as their input registers do, so they must keep those registers' clock arrival for the input delay and the port skew. Their outputs reach the gates with about 0.8 ns.

Resets
~~~~~~

Both resets are asserted asynchronously and released through two-flop synchronizers at the top. Core flops use synchronous reset from the synchronized ``rst_n``, which reaches each lane through one register stage. The root gates are enabled while the reset is active and for eight cycles after, longer than the lane's reset stages, so that every lane flop leaves reset on a running clock. While ``rst_n`` is active no stream accepts a transfer, because ``s_nz_tready``, ``s_vec_tready`` and ``m_res_tvalid`` are gated with the synchronized reset. While ``reg_rst_n`` is active the register port does not acknowledge, and while ``rst_n`` is active it acknowledges nothing from the second ``reg_clk`` edge on.

A reset of ``rst_n`` alone clears every core register: buffers, lanes, windows (no half is loaded after it), the queue, the collector, the row index, the window number, the error bits, the counters and ``SCRATCH``. Results not yet sent are lost. ``rst_n`` also reaches the ``reg_clk`` domain through the register port's reset synchronizer (``u_core_reset_sync``) and one more ``reg_clk`` flop (``core_ready``), so the handshake acts on it one ``reg_clk`` edge late. An access whose acknowledge has crossed can still be acknowledged at the first ``reg_clk`` edge after ``rst_n`` is asserted, and it then counts as acknowledged before the reset. From the second edge on, no access is acknowledged while the core is in reset. A core reset seen in LOAD or WAIT returns the handshake to IDLE with the request low, so the held access is performed after the reset on the reset values. An access acknowledged before the core reset stays in ACKED, which ``rst_n`` does not clear, until ``reg_req`` falls, so it is never performed again. The acknowledge synchronizer is cleared by ``reg_rst_n`` only. An acknowledge that a core reset overtook leaves it before ``core_ready`` rises again, and no access starts while the synchronized acknowledge is high.

A reset of ``reg_rst_n`` alone clears the ``reg_clk`` side of the register port: ``reg_ack`` and ``reg_rdata`` fall to zero and a request in progress is abandoned. The handshake's flops (the state, the request, the register of ``reg_ack`` and ``reg_rdata``) have synchronous resets from the synchronized ``reg_rst_n``, and ``reg_ack`` is gated with that reset, so it is low at once. A ``reg_req`` still high at the release starts a new access. The core, its registers and the streams carry on. A write whose request had reached the core before the reset takes effect.

=============  ============================  ====================================================
Reset          Minimum length                Covers
=============  ============================  ====================================================
``rst_n``      16 ``clk`` cycles (20 ns)     two synchronizer stages, the register stage into the lanes, the lane's own reset stage and the gate enables, with margin
``reg_rst_n``  4 ``reg_clk`` cycles (40 ns)  the ``reg_clk`` edge that clears the request, the core's sight of the dropped request (three ``clk`` cycles) and the clearing of its acknowledge
=============  ============================  ====================================================

Scan
~~~~

Flops without an asynchronous reset or set are swapped for ``SDFH`` scan flops after floorplan by the project's own odb script and stitched by location after global placement: 8 chains in each lane and 8 at the top, with ``reg_clk`` flops in a chain of their own. Chains 0 to 7 are the top's, and chains 8k+8 to 8k+15 are lane k's. The chain lengths are given in *Roding-SpMV integration notes*, section Scan. Clock gates take ``scan_en`` on their test-enable pin. No chain ends on a synchronizer's first stage.

The top leaves out 19 flops, which keep their asynchronous reset or set: the 10 stages of its synchronizers and reset synchronizers (the core and ``reg_clk`` reset synchronizers, the register port's core reset synchronizer, and the acknowledge and request synchronizers) and the 9 root-gate enable flops. The register port's handshake flops and the vector broadcast's ``tready_q`` have synchronous resets from the synchronized resets and are on the chains. The ``shift`` mode holds ``scan_en`` at 1 by case analysis and clocks both clocks at 10 ns.

Floorplan
---------

Lane
~~~~

About 26,000 cells of about 0.12 um2 each, plus 3,040 um2 of macros (four window macros of 16.72 x 42.0 um and one partial buffer of 8.36 x 28.0 um), give a core near 11,800 um2 at 52% utilization, so the lane was planned at about 133 x 89 um (1.5:1, wide). The outline is derived in the floorplan from the synthesized cell area and the macros' footprints at 52%. At the frozen RTL the cells take 3,542.6 um2 (26,309 cells, 0.135 um2 on average) and the macros 3,043.0 um2, so the core is 137.70 x 91.80 um, an even number of rows with the width on whole sites, at 52.1%. Core margins of 1.08 um at the top and bottom and 1.5 times that at the sides keep the die at the core's aspect, so the lane is 140.94 x 93.96 um.

The macro halo is 2 um, since the kit's default of 10 um does not fit beside a stacked pair (two macros of 42 um stand in 88 um with their halos). The four window macros stand in two stacked pairs in the west third, the west pair mirrored so that both pairs face a shared channel that holds the address registers and the bank mux. The multiplier sits in the middle, the accumulator and retire logic east of it, and the partial buffer at the east edge with its pins facing west. Entries and vector writes enter on the west edge, partials and control leave on the east edge, and scan is on the south edge. Signals and power use M1 to M6 only: M1 and M2 rails, M5 and M6 straps, and M6 power pins for the top to reach from M7.

Top
~~~

The four lanes stand in one column, R0, lane 0 at the south, with plain channels of at most 12 um between them. The channel is set to 11.88 um, because the lanes snap to the 48 nm pin grid when placed and must stay under the limit after snapping. The height is then 10 + 4 x 93.96 + 3 x 11.88 + 10 = 431.48 um for the column and its north and south margins, rounded up to a multiple of four rows, so the top is 432.00 um tall and, at 2:1, 216.00 um wide. The west strip is set at 44 um and the east strip takes the rest, 216.00 - 44.00 - 140.94 = 31.06 um. The plan's first estimate, from a lane of 133 x 89 um, was 206 x 412 um.

The west strip holds the input buffer, placed slot by slot beside the lane that reads each slot, with columns 1 and 4 level with the channel between their two lanes, then the distributor, and the vector broadcast with one register copy beside each lane. The east strip holds the collector with its adder at mid-height, the result buffer, the row-length queue and the clock root with its gates. The register port sits in the south margin. Top signals use M1 to M7 and cross the lanes only on M7, which is vertical, so all horizontal traffic between the strips uses the channels and the margins. M7, M8 and M9 carry the grid over the lanes, and M8 and M9 carry power only.

Power grid
~~~~~~~~~~

Each rail is fed from a 4 x 8 array of bumps on a 50 um pitch, centred on the die, with the VSS array offset from the VDD array by 25 um in both directions. M9 runs vertically under the bump columns, and each column carries only its own rail. The kit allows M9 wires of at most 2 um, so each bump column is served by a group of eight parallel straps, 2 um wide on a 3 um pitch, six of them under the pad. A group spans 23 um centred on its column, and the groups of the two rails stand 1.7 um apart. The free columns at the die's edges take straps of the rail that has no bump column there, VDD over the result memories and VSS over the input buffer. M8 runs horizontally in 2 um straps on a 6 um pitch and carries each strip's current sideways to the nearest group of its rail, up to 45 um. M7 runs vertically in 0.544 um straps on a 10.8 um pitch for each rail, halved to 5.4 um over the lanes and memories wherever the top's signals leave room, and its crossings with the lanes' M6 straps are the lanes' feed points. At full load this grid keeps the top's drop under 1.7% on both rails, where the six-strap groups and the 10.8 um pitch left 1.9% on VSS at the lanes and 1.8% on VDD at the result memories. Below M7 the top's grid is the lane's. The routed top of the frozen RTL still has one 12 um strap under each column, which breaks the M9 width rule.

Budgets
-------

===================  ===========================================================
Item                 Budget
===================  ===========================================================
static IR drop       0.8% inside the lane, fed at the crossings of the top's M7 straps, and 1.7% at the top, fed at bump positions on its M9 straps (a 50 um array), for 2.5% per rail together
macro power          8 mW per 256x64, 4 mW per 256x32, 6 mW per 128x64, 5 mW per 64x64, at full load
top port delays      nonzero stream 560 ps, vector load 500 ps, results 625 ps, register port 5 ns, in both directions of each interface
lane port delays     inputs 350 ps after the clock (30 ps at least), outputs 350 ps before it, since each lane port is driven or sampled by a top register within about 60 um
uncertainty          setup 35 ps, hold 8 ps, at SS and FF
skew                 100 ps in the core domain across the hierarchy, measured flat
SLVT                 at most 32% of standard-cell instances, fill, decap and taps excluded
clock gating         at least 85% of flops behind a clock gate
idle power           standard-cell power with streams stalled and clocks running at most 15% of full load
size                 about 26,000 cells per lane and about 31,000 at the top (see Size), with the lane FIFO depth (6 to 16, planned 8) set at first synthesis to come nearest the lane estimate
===================  ===========================================================

The macros alone draw 194 mW at full load, about 2.2 W/mm2 over the top and 7 W/mm2 over the window column, which is why M8 and M9 are sized for the window column and the lane's share of the drop is the smaller one.

Size
~~~~

The top was estimated at 14,000 cells. Its first synthesis gave 32,586 cells with the lanes as black boxes, and the estimate is corrected to about 31,000. Neither the function nor the size was cut or padded to meet it. Most of the difference is the collector's exact sum of four partials in the wide fixed-point form and its receive buffers. The synthesis of the frozen RTL (``synth_stat.txt`` of the top) gives 31,318 cells by unit:

================================================  =======
Unit                                              Cells
================================================  =======
collector row sum (``u_collect/u_csum``)           12,643
collector receive buffers, 4 x 8 partials          4,088
collector control and output stage                 2,256
distributor                                        3,980
row-length queue                                   3,005
input buffer                                       2,267
vector broadcast                                   1,503
register port                                      1,428
gate control, root gates and reset synchronizers   148
total                                              31,318
================================================  =======

The row sum includes its own rounding stage (3,802 cells). The first synthesis was not kept by unit.

Throughput
----------

The engine sustains four nonzeros per cycle when rows, row-index items and matrix ends together average at most one per beat, every window holds at least 4 x (256 + L) records, the next vector window is offered while the current one is processed, and ``m_res_tready`` stays high. The first condition is the collector's, because it takes one queue item per cycle and returns at most one result per cycle, and a row-index record writes one to three items (see Row-length queue). Bursts of short rows are absorbed by the packed queue items and the partial buffers.

A lane swaps halves in the cycle in which the marker issues if the next window is loaded by then, so the swap costs no cycle and a window of n beats takes n cycles. The load of window w+2 into the half that window w frees can start only after all four lanes have swapped to window w+1. It reaches the lanes L cycles later and takes 256 cycles, so window w+1 must last 256 + L cycles for its marker to find window w+2 loaded. A window of at least 4 x (256 + L) records holds at least 256 + L beats and lasts that long.

Verification
------------

The reference model (``model/``) implements this document bit for bit. The self-checking testbench at ``spmv_top`` compares every result with the model, and its sustained workload gives the activity for power and prints ``FIGURE nnz_per_kcycle``, the steady-state rate of nonzeros accepted per 1,000 cycles from the 200th accepted nonzero beat (the input buffer is full by then) to the last accepted beat. The workload is 24 windows of 300 full beats with rows of 2 to 8 records and no row-index records, with both streams started together and ``m_res_tready`` high. The lane is tested where it stands, by the top's bench. The project's own scripts cover what the ``signoff`` command does not: the scan shift through all 40 chains, the four-state reset check, flat timing and skew, gather latency, idle to full-load power, clock-gated flop share, SLVT share, channel widths, pin sides and the absence of ``fakeram_256x128``.
