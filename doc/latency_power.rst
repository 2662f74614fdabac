Roding-SpMV gather latency and idle power
=========================================

Each lane reads the vector entry of a record's column from its window macros in the cycle after issue, and the rebank onto four 256x64 macros put a bank and half select into that read cycle without a spare stage. The clock gates of the engine stop every lane and every top unit when the streams stall. The gather latency below is measured on the RTL frozen at commit 0a1aaa6 and on the lane routed from it, and the idle power on release 1.7 (layout and sign-off at commit ae8d603).

Gather latency
--------------

The gather latency is counted from the rising edge at which the lane's port register takes ``ent_col`` to the edge at which the accumulator input register takes the product, both edges included, with no other entry in the lane. The specification's limit is 9 cycles, the latency before the vector window was rebanked onto four 256x64 macros.

``tests/gather_latency`` holds a bench of ``spmv_lane`` alone. It loads one window of 512 entries through the vector port (entry i holds 1.0 plus i units in the last place), completes the window handshake and sends one entry with column 5 and value 2.0 into the idle lane. From the edge that takes the entry it records the first edge at which each stage's valid flag is set and the edge at which a window macro latches a read address. The run fails when the accumulator input register takes the product after the limit, when a stage is never seen, and when the partial that leaves the lane is not 2.0 times entry 5 (``64'h4000_0000_0000_0005``).

The bench ran twice at commit c8a56b4:

- on the RTL in Verilator (``tests/gather_latency/run.sh``, also run by ``make test`` and CI),
- on the lane's final netlist in Icarus with the kit's cell models (``make gather-latency-netlist``, on ``6_final.v`` of the routed lane whose database the lane's sign-off run judged).

In the netlist a flop's name keeps its RTL register name, and the scan flop has only an inverting output, so each flag is read against the level it shows during reset. The kit's models cover RVT only and are copied for the L and SL flavours, and the flop and macro outputs get 50 ps in the copies, because a zero-delay output races a clock that reaches its loads through buffers and clock gates. The simulation checks the cycle count of the netlist and not its timing, which the sign-off runs cover.

=====  ======================================================  ========================================  ====  ========
Cycle  Stage                                                   Flag                                      RTL   Netlist
=====  ======================================================  ========================================  ====  ========
1      entry port register                                     ``u_entry/port_valid``                    1     1
2      FIFO bypass and issue, read stage register              ``u_window/read_valid``                   2     2
2      window macro latches the address                        ``ce_in`` high and ``we_in`` low          2     2
3      SRAM read, bank and half select, operand register       ``u_window/operand_valid``                3     3
4      multiplier, Booth recoding                              ``u_math/u_fmul/s4_valid``                4     4
5      multiplier, first compressor stage                      ``u_math/u_fmul/s5_valid``                5     5
6      multiplier, second compressor stage                     ``u_math/u_fmul/s6_valid``                6     6
7      multiplier, final add and round                         ``u_math/u_fmul/s7_valid``                7     7
8      product register                                        ``u_math/u_fmul/out_valid``               8     8
9      accumulator input register                              ``u_math/u_acc/acc_in_valid``             9     9
=====  ======================================================  ========================================  ====  ========

The gather latency is 9 cycles on the RTL and on the final netlist, at the limit. The partial leaves the lane at edge 16 in both runs, after the accumulator's add, its close and the three retire stages, the partial buffer and the output register. With the limit set to 8 both runs fail (``tests/gather_latency/run.sh 8`` and ``tests/gather_latency/run.sh --netlist 6_final.v 8``), and a copy of the netlist with the accumulator input flop renamed does not build.

The bench measures the uncontended latency only. An entry that waits in the FIFO behind others, for a window swap or for room in the partial buffer issues later, and those waits are covered by the throughput runs of the top-level testbench.

Idle and full-load power
------------------------

The specification limits the standard-cell power with the streams stalled and the clocks running to 15% of the power at full load. The figures come from ``make target-power`` (``scripts/target_idle_power.py``) run on release 1.7's final layouts after its recorded sign-off runs, in the same build (*Release 1.7*, section Sign-off of the top). It simulates the testbench's sustained workload (``+test=workload``) in Verilator on the routed netlists of both levels, with the lane netlist under each ``u_laneK``, and dumps the activity over each window. OpenSTA then reads each dump with the functional SDC, the kit's Liberty files and the sign-off runs' SPEF files of both levels, and every driver with a load is annotated. The standard-cell power is the total of ``report_power`` less its macro and pad rows.

==============  =====================  ===============================================================
Window          Time (ns)              Content
==============  =====================  ===============================================================
load            550.0 to 2,425.0       1,500 cycles from the 200th nonzero beat accepted, with the input buffer full, at 4,000 nonzeros per 1,000 cycles
idle            9,685.6 to 11,560.6    as long, from 200 cycles after the last result, with both streams stalled and both clocks running
==============  =====================  ===============================================================

The dumps give the activity of 577,180 pins, and 292 pins have none. The simulation has no cell delays, so glitch power is left out.

The specification names no corner for this ratio, and the only corner that it names is the slow corner of the core clock (SS, 0.63 V, 100 C). ``make target-power`` reads at TT (0.70 V, 25 C), as does the sign-off command's power check. ``make idle-power-ss`` (``scripts/idle_power_corner.py``) therefore repeats its two OpenSTA sessions at SS, on the same dumps, with the kit's SS Liberty files and the sign-off runs' SS SPEF files, and holds the ratio to the same limit. Every driver with a load is annotated there too. ``make signoff`` does not run it, so the SS figures of release 1.7 were made after the target scripts, by ``make idle-power-ss`` at commit dd555f5 (whose build inputs are those of ae8d603) in the same build folder, on that run's dumps and netlists and its sign-off runs' SS SPEF files::

    scripts/idle_power_corner.py --run build/targets/idle_power --corner SS --out build/targets/idle_power_SS

===================  ===============  ===============  ===============  ===============
Group (mW)           Load at TT       Idle at TT       Load at SS       Idle at SS
===================  ===============  ===============  ===============  ===============
sequential           20.621           0.276            17.165           0.648
combinational        45.715           0.909            40.202           4.073
clock                26.098           2.086            21.591           2.244
standard cells       92.428           3.271            78.948           6.965
memories             92.083           3.738            92.083           3.738
ratio                                 3.5%                              8.8%
===================  ===============  ===============  ===============  ===============

On release 1.7 the idle power is 3.271 mW against 92.428 mW at full load at TT, a ratio of 3.5%, and 6.965 mW against 78.948 mW at SS, 8.8%. Both are within the limit of 15%. Leakage makes 0.705 mW of the idle figure at TT and 4.862 mW at SS, where it is taken at 100 C. Most of the rest at TT is the clock network that still runs in idle, ahead of the root gates and on ``reg_clk`` (2.025 mW of internal and switching power in the clock group), and the flops that it clocks (0.227 mW). The groups are as ``report_power`` prints them, and the standard-cell row is its total less the macro row, so the groups' sum can differ from it by rounding. The memories are not part of the ratio, and their figures rest on the kit's abstract Liberty models, so they are estimates. They have one Liberty model for every corner, so their rows do not change. The SS sessions read the activity of the TT simulation, since the simulation has no cell delays and the switching does not depend on the corner.

The same script read the ratio on the first top routed from the frozen RTL, on the top at f2b116f and on every release. The idle and load columns are at TT.

=============================================  ==========  ==========  ========  ========
Build                                          Idle (mW)   Load (mW)   TT        SS
=============================================  ==========  ==========  ========  ========
first routed top, 5bdacae                      1.813       80.732      2.2%      7.8%
trunks and flopped gate enables, f2b116f       3.066       82.641      3.7%      not run
release 1.0, d902eda                           3.278       82.984      4.0%      not run
release 1.1, c53b1df                           2.736       81.972      3.3%      not run
release 1.2, f4c51f4                           2.740       81.989      3.3%      not run
release 1.3, e27b3e3                           3.213       91.302      3.5%      not run
release 1.4, 2b7fdc6                           3.077       86.514      3.6%      not run
release 1.5, 11cf6dd                           3.131       86.684      3.6%      8.8%
release 1.6, 9bba34e                           3.137       86.695      3.6%      8.8%
release 1.7, ae8d603                           3.271       92.428      3.5%      8.8%
=============================================  ==========  ==========  ========  ========

Release 1.6's SS figures were 6.533 mW against 73.909 mW, and release 1.5's 6.526 against 73.899 mW, made at commit 1f5788d on that release's dumps. The SS figure of 5bdacae was made at commit 812b934 on that build's dumps (5.407 mW against 69.129 mW). From 5bdacae to release 1.5 the idle clock group rose from 0.987 to 1.991 mW, with the clock trunks and the delay buffers that now stand ahead of the root gates on the free clock. Their share of the rise was not measured cell by cell.

``make idle-clocked`` (``scripts/idle_clocked.py``) counts, in the idle dump, every flop, clock gate and memory whose clock pin toggles. On the idle dump of release 1.7's target scripts it was run at commit dd555f5 in the same build folder:

=========================  ======  ==================================================================
Unit                       Flops   Clocked in idle because
=========================  ======  ==================================================================
``u_regport``              217     the register port's ``reg_clk`` side and its synchronizers and control on ``clk`` are not gated
``u_gate_ctrl``            33      the root gates' enables come from flops on the early branch beside the gates
``u_vecload``              9       the vector broadcast's beat counter and input register flags run ahead of its root gate
``u_resets``               8       the reset synchronizers
``u_inbuf``                1       the input register's valid flag, which opens the input buffer's gate
=========================  ======  ==================================================================

That is 268 of the engine's 20,166 flops. None of the 336 clock gates (176 in the top and 40 in each lane) passes a clock edge in the idle window, and no memory is clocked, so every lane flop and every flop behind a unit gate is stopped. Of the register port's 217, the 32 flops of ``reg_rdata`` take a synchronous reset from the synchronized ``reg_rst_n`` and are behind no clock gate, and ``core_ready`` is new in release 1.7. Release 1.6's dump counted 181 in ``u_regport`` and 232 in all; the 36 more were not traced flop by flop, since that dump is not in this build.

``make target-gating`` (``scripts/target_clock_gating.py``) on the routed databases of release 1.7, in its target scripts, finds the clock-gated share of flops:

=====================  =========================  ======  ========
Level                  Flops behind a clock gate  Share   Limit
=====================  =========================  ======  ========
lane                   2,854 of 3,154             90.5%   85%
top                    7,282 of 7,550             96.5%   85%
engine                 19,898 of 20,166           98.7%   85%
=====================  =========================  ======  ========

The engine counts every lane flop as gated, because each lane's ``clk`` pin is driven by its root gate. The top's 268 ungated flops are as many as the flops clocked in idle. Release 1.6 had 7,316 of 7,548 top flops behind a gate (96.9%).

Both scripts of this note were seen to fail. ``scripts/idle_clocked.py`` stops on a dump without the engine's scope and on a file that is not a dump. ``scripts/idle_power_corner.py`` stops when a SPEF file of the corner is missing, and it gives FAIL at 100.0% when the full-load dump is read as the idle one.
