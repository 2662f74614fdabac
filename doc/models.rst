Roding-SpMV protocol models
===========================

The vector window of each lane changes halves by the handshake given in *Roding-SpMV implementation plan*, section Window handover. The broadcast fills the shadow half of every lane, raises ``win_ready``, and waits for ``win_swapped`` from each lane. A lane issues the marker from the old half and swaps in the marker's own cycle if the next window is ready, or later otherwise, and it holds back the entries of the next window until the swap. This handshake and its order against the gather reads are the only protocol of the block, so it is checked with the rumur model checker. Two models cover it. ``murphi/window_messages.m`` holds the messages between the broadcast and two lanes with free delays, and ``murphi/window_pipeline.m`` holds one lane cycle by cycle with its registers and macros.

Window messages model
---------------------

The model holds the vector broadcast, two lanes, the host and the distributor. Every firing of a rule is one event, and any enabled event may come next, so every signal between the top and a lane has a free delay. Vector writes and ``win_ready`` changes travel to each lane in one ordered queue, since both pass one register at each end and a level never overtakes a write sent before it. Each lane applies the head of its queue when it chooses. The broadcast sees each lane's ``win_swapped`` through a sample that catches up with the lane at any later time. The distributor sends a beat to both lanes at once when both FIFOs have room, and a beat is either an ordinary entry or the marker of its window, so windows of any length occur. The host may end the vector stream after any window. It may also act as a host with one ordered queue, committing to its next vector window, to the rest of a nonzero window whose vector window is taken, or to one nonzero beat ahead of the vector window that the beat needs, and blocking the other stream until that item is taken.

======================  =====  ===========================================
Item                    Model  Design
======================  =====  ===========================================
lanes                   2      4
windows                 4      any, one pass for each
addresses per half      2      256
entry FIFO              3      ``LANE_FIFO_DEPTH`` (16), and the input buffer (64) in the host's orders
======================  =====  ===========================================

Four windows are the fewest in which both halves are refilled. Window numbers do not wrap, because half 1 always receives the even windows and a tag modulo 2 could never tell a stale half from a fresh one.

Every entry gathers, and an issue checks every address of the active half, which stands for a gather at any column. The marker's issue swaps in the same step when the lane has taken the rise of ``win_ready`` and ``win_swapped`` is low, and otherwise sets ``swap_pending``. The model checks these properties.

=================  ===================================================================================
Property           Check
=================  ===================================================================================
ownership          A write lands in the half of its window, in a lane that has already swapped to the window before. No lane gathers from the half that the broadcast is filling. The broadcast never starts on the active half of a loaded lane.
data               Every address of the active half holds the window of the issuing entry.
order              An entry issues only against its own window. Loaded lanes are never more than one window apart.
messages           A write reaching a lane whose shadow was reported complete, ``win_ready`` rising while ``win_swapped`` is high or falling before the swap, and ``win_swapped`` rising while ``win_ready`` is low or falling while it is high, are errors. So is a queue to one lane longer than the writes of one window and two level changes.
deadlock           No state is stuck except the drained state after the last window, and from every state the drained state can be reached, including when the host sends no further vector window.
=================  ===================================================================================

The model leaves out the pipeline timing, the credit loop delay, the partial-buffer stall on issue, entries without a record, row closes, resets and clock gating.

Window pipeline model
---------------------

The model holds one lane and the top registers that face it. One firing is one rising edge of ``clk``, and all registers take their next values from the values before the edge. At each edge the top chooses an entry (none, or an ordinary entry or a marker at any column), whether to drive a vector write, and whether to change ``win_ready``, each within the broadcast rules of the plan. Any of them may wait for any number of cycles.

==================  ==========================================================================
Register or macro   Model
==================  ==========================================================================
``ent_q``           entry port register (cycle 1)
FIFO                2 entries, with bypass from ``ent_q`` when empty (cycle 2)
read selects        half, bank and window of the issued entry, registered in cycle 2
window macros       2 halves of 2 banks, 2 addresses each, one port each
macro read data     defined for one cycle after a read, undefined after a write or an idle cycle
``vec_q``           vector write port register, written to the shadow half at the next edge
``win_ready_q``     registered ``win_ready``
lane state          ``active``, ``active_loaded``, ``swap_pending``, ``win_swapped``
top registers       vector write, ``win_ready``, sample of ``win_swapped``
==================  ==========================================================================

The lane issues at most one entry per cycle from the FIFO head or the port register, under rule 1 only. It swaps under rule 2, in the marker's own cycle when it can, where a write in ``vec_q`` is the pending write. The top holds at most two entries in the lane (FIFO and port register), which is the credit count without its loop delay. The model runs four windows.

The model checks that no macro sees a read and a write at one edge, that the operand register always takes defined data of the entry's own window, that no entry issues against another window or from a half being filled, the same level-change errors as the message model, and that the drained state can be reached from every state.

The model leaves out the other lanes, whose only effect on the lane is the timing of ``win_ready``, and the multiplier and everything after the operand register. It also leaves out the credit loop delay, the partial-buffer stall, resets and clock gating, and it assumes the lane clock runs in every cycle of a handshake.

Running the models
------------------

``make model`` runs ``scripts/run_models.sh`` from the repository root. The script translates each model with ``rumur --threads 4 --deadlock-detection stuck``, compiles the verifier with ``cc -O2 -mcx16``, and runs it under a limit of 300 s in ``build/murphi/``. It fails when a tool is missing, when a model reports an error, a deadlock or a liveness failure, or when a run does not end with rumur's summary. It is not part of CI.

=================  =======  =========  ===========
Model              States   Rules      Run time
=================  =======  =========  ===========
window_messages    221,902  1,134,769  3 s
window_pipeline    97,048   866,360    17 s
=================  =======  =========  ===========

The figures are from ``make model`` with rumur 2025.02.02 (Debian package), and both runs end with ``No error found``. The pipeline model spends most of its time on the liveness property. With three FIFO entries it grows to 605,848 states and 148 s, so the smaller FIFO is kept.

The checks were tried on copies of the models, each with one fault put in, and every fault was reported as below. Every copy that ends in an error, here and under Findings, was run with one thread, so that its state count repeats.

=================================  =========================================================  =================================================
Fault                              Message model                                              Pipeline model
=================================  =========================================================  =================================================
issue while a swap is pending      entry issues against another window                        entry issues against another window
swap without ``win_swapped`` term  gather reads data of another window                        broadcast starts on the active half
release when ``win_ready`` rises   lane inbox overflow                                        vector write after ``win_ready``, before the swap
release when one lane has swapped  lane inbox overflow                                        not tried, one lane
``win_ready`` before last write    vector write into a shadow half already reported complete  vector write after ``win_ready``, before the swap
vector writes to both halves       gather reads data of another window                        read and write on one macro in one cycle
marker waits for ``win_ready``     deadlock                                                   liveness failure
marker gathers from the new half   gather reads data of another window                        read returns data of another window
=================================  =========================================================  =================================================

Findings
--------

Neither model finds a counterexample to the handover rules.

A marker that waits for a complete shadow half deadlocks at the end of work, because the last window's marker then never issues. Rule 1 issues the marker at once, so the work drains.

The marker may swap in its own issue cycle. It gathers from the old half, because ``active`` changes only at the edge that ends that cycle, and the next window's first entry issues from the new half in the cycle after.

A host that sends both streams from one ordered queue must keep two orders, or the engine deadlocks:

- vector window w+2 may stand ahead of nonzeros only after the whole of nonzero window w, up to its window-end beat, has been sent, because window w+2 is taken only after every lane has swapped to w+1,
- every nonzero beat of window w or later that stands ahead of vector window w must fit in the input buffer and the lane FIFOs, because none of them can issue before vector window w is loaded.

Both limits are exact in the model, where the FIFOs stand for the input buffer and the lane FIFOs. With the first widened by one window the checker finds a deadlock after 95,893 states, and with the second widened by one beat it finds one after 121. A second order that counts only the beats of window w deadlocks after 124 states, because the beats of two windows that each fit in the FIFOs do not fit together. Two independent streams need neither order.

In the pipeline model the term "no vector write pending inside the lane" of rule 2 never changes the outcome. Without it the state space is the same 97,048 states, because the last write leaves ``vec_q`` for the old shadow at the same edge as the swap, and its half is decoded from ``active`` before that edge. The term is needed as soon as the write path inside the lane holds a stage behind ``vec_q``, and it must then cover every such stage.

``win_ready`` may rise at the earliest in the cycle in which the top drives the last write of the window. A ``win_ready`` that reaches the lane ahead of that write is reported as a write after ``win_ready``. With that check removed it is reported as a gather from a half being filled, and with both removed as undefined read data at the operand register. The ``win_ready`` path from the top must therefore be at least as long as the vector write path.

Decisions
---------

The protocol leaves these points open, and the models fix them as follows.

- ``win_ready`` and the vector writes keep their order on the way to a lane, while ``win_swapped`` is a level that the top may sample late.
- The broadcast may start the next window before or after it drops ``win_ready``, since both wait for the same ``win_swapped`` reports.
- The top may raise ``win_ready`` in the same cycle as the last write.
- The host may end the vector stream only at a window boundary that the nonzero stream has not passed, and after that no nonzeros of a later window are sent.
- A window may hold the marker alone.
- The marker swaps in its own issue cycle when rule 2 allows it then, and otherwise sets ``swap_pending``.
- The write half select is decoded from ``active`` in the cycle of the write, as the read chip enable is.
- The read data of a macro is undefined in every cycle except the one after a read, as in the kit's behavioural model.
