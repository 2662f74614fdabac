Roding-SpMV interface
=====================

The engine has three AXI4-Stream interfaces on the core clock ``clk``, a register port on its own clock ``reg_clk``, two resets and the scan port. This is the interface of release 1.7. All stream signals are sampled and driven on the rising edge of ``clk``. The formats of records, vector beats and result beats, the rules for rows, windows and matrices, and the arithmetic are given in *Roding-SpMV implementation plan*.

Ports
-----

=====================  =========  =====  ========================================================
Port                   Direction  Width  Function
=====================  =========  =====  ========================================================
``clk``                in         1      core clock, 1.25 ns
``rst_n``              in         1      core reset, active low, asynchronous assertion
``s_nz_tdata``         in         384    four nonzero records
``s_nz_tkeep``         in         48     record j present when bit 12j is set
``s_nz_tuser``         in         1      last beat of a vector window
``s_nz_tlast``         in         1      last beat of a matrix
``s_nz_tvalid``        in         1      beat valid
``s_nz_tready``        out        1      beat accepted when high with ``s_nz_tvalid``
``s_vec_tdata``        in         128    two FP64 vector entries
``s_vec_tlast``        in         1      last beat of a vector window
``s_vec_tvalid``       in         1      beat valid
``s_vec_tready``       out        1      beat accepted when high with ``s_vec_tvalid``
``m_res_tdata``        out        128    value (63:0), row index (95:64), count (127:96)
``m_res_tlast``        out        1      closing beat of a matrix
``m_res_tvalid``       out        1      result valid
``m_res_tready``       in         1      result taken when high with ``m_res_tvalid``
``reg_clk``            in         1      register port clock, 10 ns, asynchronous to ``clk``
``reg_rst_n``          in         1      register port reset, active low, asynchronous assertion
``reg_req``            in         1      request, four-phase
``reg_write``          in         1      1 for a write, 0 for a read
``reg_addr``           in         8      byte address, bits 1:0 ignored
``reg_wdata``          in         32     write data
``reg_ack``            out        1      acknowledge, four-phase
``reg_rdata``          out        32     read data, valid while ``reg_ack`` is high after a read
``scan_en``            in         1      scan shift enable
``scan_in``            in         40     scan chain inputs, chains 0 to 7 the top's, 8k+8 to 8k+15 lane k's
``scan_out``           out        40     scan chain outputs
=====================  =========  =====  ========================================================

The nonzero and vector-load streams enter on the west edge, with record slot j beside lane j, the results leave on the east edge, the register port is on the south edge and the scan port on the north edge.

Lane ports
----------

``spmv_lane`` is hardened once and placed four times. Every lane input is taken into a register at the lane's port, and the top drives every lane input from a register and samples every lane output in a register, so no path crosses the boundary without a register at both ends.

=================  =========  =====  =====  ================================================================
Port               Direction  Width  Edge   Function
=================  =========  =====  =====  ================================================================
``clk``            in         1      east   lane clock, driven by the lane's root gate at the top
``rst_n``          in         1      east   reset, active low, synchronous, registered inside the lane
``ent_valid``      in         1      west   one entry in this cycle
``ent_has_rec``    in         1      west   the entry carries a product record
``ent_value``      in         64     west   FP64 value of the record
``ent_col``        in         9      west   column bits 8:0 of the record
``ent_close``      in         1      west   the lane's share of the open row closes after this entry
``ent_win_end``    in         1      west   the last entry of a window (the marker)
``ent_credit``     out        1      west   one-cycle pulse for each entry that issues
``vec_valid``      in         1      west   one vector write in this cycle
``vec_addr``       in         8      west   beat position a within the window
``vec_data``       in         128    west   entries 2a (63:0) and 2a+1 (127:64)
``win_ready``      in         1      west   level: the shadow half holds a complete window
``win_swapped``    out        1      west   level: the lane has swapped halves
``part_valid``     out        1      east   one-cycle pulse for each partial sent
``part_value``     out        64     east   FP64 partial, valid with ``part_valid``
``part_credit``    in         1      east   one-cycle pulse for each partial that the top has taken
``lane_busy``      out        1      east   registered, low only when the lane is drained and blocked
``lane_error``     out        1      east   sticky, set when an entry arrives while the FIFO is full
``scan_en``        in         1      south  scan shift enable
``scan_in``        in         8      south  scan chain inputs
``scan_out``       out        8      south  scan chain outputs
=================  =========  =====  =====  ================================================================

The top holds ``LANE_FIFO_DEPTH`` (16) entry credits for each lane after reset and spends one for each entry, and the lane starts with ``PART_CREDITS`` (8) partial credits and spends one for each partial. A vector write goes to the shadow half, which the lane never reads. The entry, the window handshake, the partial and the rules of issue are specified in *Roding-SpMV implementation plan*, section Lane. An entry sent into an idle lane with an open window reaches the accumulator input register at the ninth edge counted from the one that takes it into the port register, and a row of that one entry leaves as a partial at the sixteenth.

Streams
-------

The streams follow AXI4-Stream. A transfer takes place on a rising edge of ``clk`` at which both ``TVALID`` and ``TREADY`` are high. The host must hold a beat stable, with ``TVALID`` high, until it is taken. ``s_nz_tready`` and ``s_vec_tready`` may fall at any time and do not wait for ``TVALID``. ``m_res_tvalid`` stays high, with its beat unchanged, until the beat is taken, and ``m_res_tready`` may be held low for any time without loss. Back-pressure on any one stream stops no other stream until the buffers between them are full.

Every matrix must end with a beat that has ``s_nz_tlast`` set, and every window of nonzeros with a beat that has ``s_nz_tuser[0]`` set. A matrix normally ends with both set on its last beat. A beat may carry no present record (``s_nz_tkeep`` at zero), which gives every lane an empty entry, so an empty final window is sent as one such beat with both flags set.

Vector windows are loaded in the order in which the nonzero windows use them, one window for each window-end beat, with 256 beats and ``s_vec_tlast`` on the last. A ``s_vec_tlast`` on any other beat sets ``ERROR.VEC_LEN`` and completes the window anyway, and the entries that it did not write are undefined. The beat count then starts again at zero. A window also completes at its 256th beat without ``s_vec_tlast``, and later beats belong to the next window. Vector window w+1 is accepted once all four lanes have swapped to window w, and a window-end beat is sent to the lanes without waiting for the beat after it. A host that feeds both streams from one ordered queue must keep two rules, or the queue deadlocks:

- every nonzero beat of window w or later that is queued ahead of vector window w fits in the input buffer and the lane FIFOs (64 + 16 beats),
- vector window w+2 is queued only after the window-end beat of nonzero window w.

The order vec W0, vec W1, nz W0, vec W2, nz W1, vec W3, nz W2 and so on keeps both. Separate queues for the two streams need neither rule.

Results leave in row order. Each matrix gives one result beat for each row that holds a product record, then one closing beat with ``m_res_tlast`` set, value zero, row index ``32'hFFFF_FFFF`` and count zero. The last results of a matrix leave without a further vector load.

Throughput
~~~~~~~~~~

The engine takes one nonzero beat (four records) per cycle when rows, row-index items and matrix ends together average at most one per beat, every window holds at least 4 x (256 + L) records with L = 6, the next vector window is offered while the current one is processed, and ``m_res_tready`` stays high. A row-index record gives one to three row-index items (see *Roding-SpMV implementation plan*, section Row-length queue). A window of n beats then takes n cycles, and the engine returns at most one result per cycle. Short rows and bursts of one-record rows are taken at full rate while the partial buffers have room.

Integration
~~~~~~~~~~~

A matrix wider than one window is sent as one pass for each window, and each pass gives partial row sums that carry the row index of their row. The receiver adds the results of one row index across the passes of a matrix. The sum of a row inside one pass is the order-fixed sum defined in the plan's Arithmetic section, so the same stream always gives the same bits.

Register port
-------------

The register port is a four-phase handshake synchronous to ``reg_clk``, with inputs sampled and outputs driven on its rising edge.

1. The host sets ``reg_addr``, ``reg_write`` and, for a write, ``reg_wdata``, and raises ``reg_req``. It holds all four until ``reg_ack`` is high.
2. The engine performs the access and raises ``reg_ack``. After a read, ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The engine drops ``reg_ack``. The host raises ``reg_req`` again only after it has seen ``reg_ack`` low.

Only one access is in progress at a time, and the handshake alone orders accesses. Its latency is free: the request and the acknowledge each cross a two-flop synchronizer, so an access takes a few ``reg_clk`` cycles, and a host must wait for ``reg_ack`` rather than count cycles. After ``reg_ack`` falls, a new request is started only once the core's own acknowledge has been seen low through its synchronizer, so a request raised at once is held, not lost.

``reg_rdata`` changes only in the cycle in which ``reg_ack`` rises after a read. It keeps that value through later writes and is zero after ``reg_rst_n``, so its value outside a read's acknowledge carries no meaning.

Registers
~~~~~~~~~

=======  ================  ======  ===============  ================================================
Address  Name              Access  Reset            Content
=======  ================  ======  ===============  ================================================
0x00     ``ID``            RO      ``0x5350_4D56``  constant
0x04     ``STATUS``        RO      ``0x0000_0010``  bits 3:0 ``lane_busy`` of lanes 0 to 3, bit 4 ``IDLE``, set when no beat, entry, partial, queue item or result is held anywhere in the core, and a vector window held in a half, complete or not, does not clear it
0x08     ``ERROR``         RW1C    0                bit 0 ``COL``, bit 1 ``ROW_OPEN``, bit 2 ``VEC_LEN``, bit 3 ``NONFINITE``, bits 7:4 ``LANE`` (``lane_error`` of lanes 0 to 3)
0x0C     ``SCRATCH``       RW      0                free for the host
0x10     ``NNZ_COUNT``     RO      0                product records accepted, modulo 2 to the 32
0x14     ``ROW_COUNT``     RO      0                row result beats sent, closing beats not counted
0x18     ``MATRIX_COUNT``  RO      0                closing beats sent
0x1C     ``WINDOW_COUNT``  RO      0                window swaps completed by all four lanes
=======  ================  ======  ===============  ================================================

Other addresses read as zero, and writes to them and to read-only registers are ignored. Writing a one to an ``ERROR`` bit clears it. An error that is set in the same cycle as its clear stays set. The error bits are sticky until cleared or until ``rst_n``. The counters and ``ERROR`` are sampled in the core cycle in which the request is performed, so their value against traffic in flight is free, but a read always returns the value of one cycle.

``ERROR.NONFINITE`` is set when a row result beat whose value is an infinity or a NaN (``m_res_tdata[62:52]`` all ones) is taken, that is, at an edge with ``m_res_tvalid`` and ``m_res_tready`` high and ``m_res_tlast`` low. The infinities and NaNs that a row can give are defined in *Roding-SpMV implementation plan*, section Arithmetic.

Outcomes where requests meet
----------------------------

==========================================  ==================================================================================
Case                                        Outcome
==========================================  ==================================================================================
vector write against gather                 never on one macro: writes go to the shadow half, gathers read the active half
vector load against the end of a window     the load of window w+1 is accepted only after all four lanes have swapped to w, and ``s_vec_tready`` is low until then
window swap against issue                   the marker gathers from the old half, the lane swaps in the marker's cycle if the next window is loaded by then, or else once it is, and entries after the marker issue after the swap, from the new half
marker without a next window                the marker and its closes issue at once, and only the swap and later entries wait for the next window
register access during ``rst_n``            not acknowledged from the second ``reg_clk`` edge after the assertion of ``rst_n`` until the core has left reset, and performed after it on the reset values
acknowledged request during ``rst_n``       stays acknowledged until ``reg_req`` falls, and is not performed again, which includes an access acknowledged at the first ``reg_clk`` edge after the assertion of ``rst_n``
register access during ``reg_rst_n``        abandoned, but a write that reached the core before the reset takes effect, so a later read returns either value, and a ``reg_req`` still high when ``reg_rst_n`` is released starts a new access
``ERROR`` clear against a new error         the error stays set
``NONFINITE`` clear against a row beat      the bit stays set when a non-finite row beat is taken in the cycle in which the clear is performed
closing beat taken                          never sets ``NONFINITE``, since its value is zero
register read against a counter or error    returns the value of one core cycle between the request and the acknowledge, never a mix of two
stream back-pressure                        no beat is lost or repeated on any stream, at any pattern of ``TVALID`` and ``TREADY``
row-length queue read and write             share one macro port, results leave in row order whatever the interleaving, and the distributor waits when the queue's buffer is full
result port held low                        results wait in the result buffer, then in the partial buffers and the lanes, then the nonzero stream stops, and nothing is lost
==========================================  ==================================================================================

Resets
------

=============  =================================  ==============================================================
Reset          Minimum length                     Effect
=============  =================================  ==============================================================
``rst_n``      16 ``clk`` cycles                  clears the whole core, the register contents and results not yet sent, and holds unacknowledged register requests
``reg_rst_n``  4 ``reg_clk`` cycles               clears ``reg_ack``, ``reg_rdata`` and the request in progress, and the core carries on
=============  =================================  ==============================================================

Both resets are asserted asynchronously and may be asserted at any time, alone or together. While ``rst_n`` is active, ``s_nz_tready``, ``s_vec_tready`` and ``m_res_tvalid`` are low, from its assertion on. The streams return to service within 16 ``clk`` cycles of the release of ``rst_n``, and the register port acknowledges a request presented at the release within eight ``reg_clk`` cycles of it. A beat or request presented in the first cycle after the release is taken as soon as ``TREADY`` or the port allows, never lost. While ``reg_rst_n`` is active, ``reg_ack`` is low from its assertion on. No control output (``TREADY``, ``TVALID``, ``TLAST``, ``reg_ack``) is unknown after a reset.

A core reset ends the traffic in progress. The result beats that leave before it are an exact prefix of the results that the stream would have given. After the release the engine holds no window (the first window after reset is written into half 1), the window number and the row index are zero, and the host must start a new matrix and send its vector windows from the first. While ``reg_rst_n`` alone is active, the streams and the core carry on, and a request is not started.

Scan
----

With ``scan_en`` high, each of the 40 chains shifts one bit per rising edge from ``scan_in[k]`` to ``scan_out[k]``. The chains invert, since the scan flops have an inverting output. The chain lengths of the delivered netlists are given in *Roding-SpMV integration notes*, section Scan.
