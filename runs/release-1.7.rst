Release 1.7
===========

Release 1.7 mends three faults of release 1.6's top and one loss of throughput in the lane, and is built from ``rtl/`` at both levels in one run of the flow. ``ERROR.NONFINITE``, which release 1.6 added by a functional ECO, is part of ``rtl/``, and the ECO's files stay in the tree outside the build (they run at commit 9bba34e).

The faults and their tests
--------------------------

Each test below was run on release 1.7's RTL, where it passes, and on release 1.6's (commit 9bba34e, ``rtl/`` with ``eco/nonfinite/rtl.patch`` applied in a scratch folder), where it fails.

``m_res_tvalid`` at the reset edge. ``m_res_tvalid`` came straight from ``out_valid``, a flop with a synchronous reset, so it stayed high until the first ``clk`` edge in reset, and a result beat was transferred at that edge with ``m_res_tready`` high. ``s_vec_tready`` was held low only because ``tready_q`` had an asynchronous clear. Both outputs are now gated with the synchronized core reset, as ``s_nz_tready`` was. The bench checks the three stream outputs at every ``clk`` edge in reset, no longer excusing the first, and ``reset_core`` gains three trials that assert ``rst_n`` 0.615, 0.3 and 1.2 ns after a ``clk`` edge while results leave with ``m_res_tready`` held high. On release 1.6 ``reset_core`` fails with ``during rst_n: ... m_res_tvalid 1``.

The core reset as data in the register port. The ``reg_clk`` side took the output of its core reset synchronizer, which falls between ``reg_clk`` edges, into ``start`` and into the WAIT branch, and the acknowledge synchronizer was cleared through it. The handshake now takes that output through one more ``reg_clk`` flop (``core_ready``), the acknowledge synchronizer is cleared by ``reg_rst_n`` only, and the request rises one edge after ``start``, from a new LOAD state, so that a ``reg_rst_n`` asserted at that edge cannot leave a request with partly loaded fields. ``scripts/check_reset_cone.py`` walks the data, enable, reset and set inputs of every ``reg_clk`` flop back to flop outputs and ports on a Yosys read of the RTL, and fails on ``rst_n`` or on a flop that ``rst_n`` clears at once, with ``core_ready`` the one listed exception. On release 1.6 it fails on 9 of 13 ``reg_clk`` registers (the state, the request, ``reg_ack``, ``reg_rdata`` and the held fields, and both acknowledge synchronizer stages).

Functional flops outside scan. The register port's state, request, ``reg_ack`` and ``reg_rdata`` and the vector broadcast's ``tready_q`` had asynchronous resets, so the scan swap left them out. They now have synchronous resets from the synchronized resets, with ``reg_ack`` gated by the synchronized ``reg_rst_n``. ``scripts/check_unscanned.py`` lists every flop with an asynchronous reset or set on the same read and compares the list with ``tests/cases/unscanned/spmv_top.txt`` (19 flops) and ``spmv_lane.txt`` (none). On release 1.6 it finds 56 at the top and fails on the 37 that the list leaves out. The scan flush (``make target-scan-top``) compares the flops on no chain of the final netlist with the same list.

The one-edge latency of the core reset in ``reg_clk`` is stated in the interface: an access whose acknowledge has crossed may still be acknowledged at the first ``reg_clk`` edge after ``rst_n`` is asserted and counts then as acknowledged before the reset. The bench's two register checks that assumed no latency allow exactly that edge, and fail on a design whose ``reg_ack`` rises at the second edge (tried on a scratch copy). The write in the first cycle after a release of ``rst_n`` alone must be acknowledged by the eighth ``reg_clk`` edge; a bound of seven fails.

Sustained throughput
--------------------

The workload run counted from the first to the last accepted beat, and its 64-beat input buffer and the lane FIFOs took up the cycle that each window swap lost, so it read 4,000.0 on release 1.6. The run now streams 24 windows of 300 full beats, rows of 2 to 8 records and no row-index records, with both streams started together, and counts from the 200th accepted beat, when the input buffer is full (the run fails unless ``s_nz_tready`` has fallen by then). A second segment of 12 windows of 262 beats, rows of 4 to 8 records, is the least window that the interface rates for one beat per cycle.

The lane set ``swap_pending`` only after the marker had issued and issued nothing while it was set, so each swap cost a cycle. It now swaps in the marker's own cycle when the next window is loaded (``swap = (swap_pending | (issue & issue_win_end)) & ready & !win_swapped & !write_valid``). Both Murphi models, changed to the new rule, end with no error found (221,902 and 97,048 states).

==============================  ==========================  ==========================
Figure                          Release 1.6's RTL           Release 1.7's RTL
==============================  ==========================  ==========================
``nnz_per_kcycle``              3,986.9 (7,000 beats in     4,000.0 (7,000 in 7,000)
                                7,023 cycles)
``tight_nnz_per_kcycle``        3,985.1 (2,944 in 2,955)    4,000.0 (2,944 in 2,944)
==============================  ==========================  ==========================

Release 1.7's figures are from ``signoff run signoff/spmv_top.toml --only lock,design,bench,mutants,coverage``, and release 1.6's from ``signoff run --only lock,design,bench,goals`` on a copy of the configuration that names release 1.6's RTL, in which the locked goal of 3,990 fails. The power windows of the run are the first 1,500 cycles of the measured stretch and an idle phase of the same length, as long as release 1.6's.

Function checks
---------------

CI at commit eb169e5 (``.ci/run`` in a clean clone with an empty HOME) passed all 12 steps. Its function checks read, for release 1.7's RTL:

=====  ===========  ============  ===============  ==================
Level  Lines        Branches      Mutants caught   Control mutants
=====  ===========  ============  ===============  ==================
lane   99.5%        99.4%         27 of 30         19 of 20
top    99.6%        99.4%         29 of 30         18 of 20
=====  ===========  ============  ===============  ==================

No new test was found for the survivors. Two at the top only keep a root gate open longer, which the ports cannot show, and two lose a reset whose effect is gone within two cycles of a reset that lasts at least 16. Three in the lane give the same outputs for every input that the lane can receive: an exponent constant in ``spmv_retire`` that differs only for a carry at exponent zero, which no sum reaches since every sum is a multiple of 2 to the -1074, a node of the trailing-zero tree that matters only when the sticky bit is zero anyway, and the ``operand_x`` enable in ``spmv_lane_window``, whose loaded value is never used. The arguments are in *Roding-SpMV verification*, section Mutants.

``tests/gating/run.sh`` compares the root-gate enables with the combinational enables of the RTL frozen at 0a1aaa6 edge by edge. The frozen copy now also takes every change of ``rtl/`` since release 1.6, since the LOAD state and the earlier swap move the bench's timing, and the comparison passes on all 12 runs. The faults ``collect_open_in_idle.patch`` and ``reset_hold_stuck.patch`` still fail it, but ``ready_seen_stuck.patch`` (top mutant 18, lane 1's sample of ``win_ready`` held at 1) no longer did: the vector broadcast's gate is open on every edge of the new workload's load window with and without the fault (87.33% with the frozen RTL), so its load share rose by 12.67 points in both, under the limit of 15. The test now traces ``win_ready`` and ``win_swapped`` too and fails on an edge at which the gate is open where the frozen RTL's is closed with no swap pending in an open lane. Release 1.7's RTL has none in its 12 runs, and the fault fails all 12 (595 such edges in ``workload``); the other three faults still fail.

The run from an empty build folder
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` runs in a clone under ``/work`` with ``build/`` linked to an empty folder, on four threads for the lane and eight for the top. The machine had been replaced, so nothing of release 1.6's build was on it. The lane's flow began at 18:35 UTC on 27 December from ``make lane-views`` at commit 9ee0205, whose lane inputs and top inputs equal those of eb169e5 and later commits, and the rest of ``make signoff`` followed in the same clone at ccfddb0 from 21:06, when the lane's views were written. The commits after it change the bench's checks, records, documents and the scan flush's name mapping, and no input of the layout.

The lane took 10 minutes from synthesis to the clock tree, 13 minutes of global routing and 122 minutes of detailed routing on four threads (iteration 0 left 9,276 violations, the last none), against 74 minutes of detailed routing in release 1.6's run on the machine before. Its recorded sign-off ended::

    SIGNOFF PASS spmv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ===========================  ===========================
Item                                   Release 1.6                  Release 1.7
=====================================  ===========================  ===========================
setup, SS func                         +157.5 ps                    +99.8 ps
hold, FF func and shift                +0.7 ps                      +6.5 ps
cells at synthesis                     26,309                       26,239
placed cells                           n/a                          29,153
wire length                            150,769 um                   153,581 um
power at TT, workload run              49.0 mW                      59.2 mW (47.8 in the macros)
IR drop, VDD and VSS                   0.406% and 0.605%            0.587% and 0.733%
port skew at SS                        30.9 ps                      29.1 ps
DRC, windows drawn                     36 of 150, no judged marker  36 of 150, no judged marker
=====================================  ===========================  ===========================

``signoff run signoff/spmv_lane.toml --release -j 4`` on the same build, from 21:38 to 22:00 with its own output folder, ended::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the run's figures with the rows that the recorded run had just written to ``runs/signoff.csv``.

The worst setup path is ``u_math/u_acc/out_sum[159]`` to ``u_math/u_retire/r1_lead_zeros[3]`` and the worst hold ``u_entry/fifo[6][72]`` to the window bank's address at FF. The power check takes the activity of the whole workload run, which is now mostly full load (24 windows and 12 more against release 1.6's 5 windows and an idle phase of the same length), so the power and with it the IR drop rise. The same holds at the top, whose IR limit of 1.7% release 1.6 met with 1.470% and 1.580%.

The top
-------

The top's flow began at 21:06 beside the lane's sign-off, on eight threads. Synthesis counts 31,090 cells (release 1.6: 30,973), and the scan swap rebuilt 7,531 flops and left out the 19 of the list.

=================================  ==============  ===========================================================
Stage                              UTC             Result
=================================  ==============  ===========================================================
synthesis to placement             21:06 to 21:18
clock tree                         21:18 to 21:31  setup +3.8 ps at SS, hold +5.0 ps at FF, 1,808 hold buffers
global routing                     21:31 to 21:57  no overflow; setup -6.4 ps at SS, hold +9.2 ps at FF,
                                                   2,834 hold buffers (release 1.6: -5.3 ps, +6.7 ps, 3,026)
detailed routing                   21:59 to 23:57  15,954 violations after iteration 0, none after iteration 7
final and GDS                      23:57 to 00:00
first ECO round                    from 00:00      on entry: setup +5.6 ps at SS, hold -35.4 ps at SS and
                                                   -24.5 ps at FF (77 and 336 endpoints under zero)
=================================  ==============  ===========================================================

The first ECO round levels the port registers' clocks and mends hold by flavour swaps and delay buffers before it routes again, and the second swaps flavours only, as in release 1.6, whose base top entered the rounds at -5.3 ps of setup and left them at +4.4 ps. The ECO rounds, the views, the top's recorded sign-off, ``signoff run --release`` and the target scripts follow in the same clone. Beside the first round, a sign-off run with only the power and IR checks reads the base's final top (``base/6_final.odb``) from a copy of the configuration, to learn early whether the mostly full-load workload keeps the top's IR drop under its limit. It does not::

    FAIL  ir           0 of 2 items passed, 565 s
            fail drop/VSS: 1.9069 % (at most 1.7), 13.3 mV at u_lane0 (109.679, 55.09)
            fail drop/VDD: 1.8111 % (at most 1.7), 12.7 mV at u_collect/u_result_lo/u_macro (210.74, 167.376)
    figures: power_mw=336.33

Of the 336.3 mW, 312.5 mW are in the lanes (59.19 mW each, their own runs' figure) and the top's macros, and 23.8 mW in the top's own cells. Release 1.6's top drew 269.9 mW with lanes of 49.0 mW, over a workload run that was half idle (five windows of load, then an idle phase of the same length). With the lane's 0.733% the drop on VSS sums to 2.640% against 2.5%. The ECO rounds change a few hundred cells and no strap, so the final top will read about the same. Both misses stand in signoff/pending. The check's voltage files (``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv``) place the misses. On VSS every lane's pins lie 12.4 to 13.4 mV from the bumps, against 11.9 mV (1.7% of 0.7 V), and the top's own cells at most 11.3 mV, in the west strip. On VDD the lanes' pins lie 8.9 to 9.7 mV away, and the collector's result memories in the east strip 12.1 and 12.7 mV. The top's grid must be strengthened over the lanes for VSS and beside the collector's memories for VDD, and the top laid out again.

The top's grid
--------------

The ECO rounds of that run were stopped before they ended, and the top was not laid out again. The grid is strengthened instead on the routed base, at the start of the first ECO round (``flow/top/grid_eco.tcl``, commit 9eca104), whose routing then runs round the new straps. The top routes no signal above M7, so M8 and M9 take straps freely, and over the lanes and memories M7 takes pieces between the signal wires.

``scripts/probes/ir_grid.tcl`` solves one rail with the per-instance power of the sign-off power run above (its ``instances.tsv``, and the lanes' and memories' figures of its IR script), on a database given to it. On the base's ``6_final.odb`` it reads the sign-off's own figures. With the resistance of one layer group set near zero it locates the drop, and with the grid script applied to a copy of the same database it estimates the gain:

==========================================  ===============  ===============
Base's routed top, probe run                VSS, worst       VDD, worst
==========================================  ===============  ===============
as routed (sign-off read 1.907%, 1.811%)    1.91%, 13.3 mV   1.81%, 12.7 mV
M9 and V8 near zero                         1.61%            1.09%
M8 and V7 near zero                         1.25%            1.11%
M7 and V6 near zero                         1.43%            not run
M9 straps and M7 over the lanes added       1.61%, 11.3 mV   1.67%, 11.7 mV
the same and M7 over the memories           1.61%, 11.3 mV   1.48%, 10.4 mV
==========================================  ===============  ===============

The script adds 18 M9 straps with 1,287 V8 vias, and 80 M7 pieces in 113 columns over the lanes and memories, with 1,137 V7 and 1,273 V6 vias. Six pieces were dropped because no M8 strap or no M6 wire of their rail fell within them. Both rails stay connected in every shape. Over the result memory the cells beside it read 8.5 mV on VDD against the memory's 11.7 mV before the M7 pieces over the memories, which had a single VDD strap of M7 across them. The worst VSS point stays at the lanes (11.3 mV against 11.9 mV).

The ECO rounds
--------------

The first ECO round ran again from the base's routed top with the grid script, from 03:12 on eight threads. It applied the straps as in the probe run, then mended hold from the same entry figures as before (setup +5.6 ps at SS, hold -35.4 ps at SS and -24.5 ps at FF): 211 delay buffers ahead of port-register clock pins, 401 hold buffers and 635 cells new or resized. Detailed routing of all 45,200 nets took 1 h 55 min and left no violation after its seventh iteration (16,215 after iteration 0). The second round found nothing to swap.

=========================  ==============  =============================================
Round                      UTC             Result
=========================  ==============  =============================================
first ECO round            03:12 to 05:50  setup +3.4 ps at SS, hold +18.8 ps at SS and
                                           +6.0 ps at FF, no routing violation
second ECO round           05:51 to 05:56  no cell changed
views                      05:56 to 06:00
=========================  ==============  =============================================

Beside the first round, a sign-off run with only the grid, routing, DRC and LVS checks read the base's routed top with the straps added (the probe's database, written out with its GDS). The grid passed, and routing and LVS found one short, between a new VDD piece of M7 over the input buffer's column 1 and ``u_inbuf/net4845`` (an M7 wire of the base's routing at x = 16.528 um, from y = 110.864 um). The script cuts a piece round the signal wires but then extends each end by the taller of the two via pads, 1 um for a V7 via, where a V6 via at the end needs only 0.288 um, so a piece can reach up to 0.71 um into the space kept round a signal wire. Of the 80 pieces this is the only one that met a wire. The first round routes every signal net again, and its router took that piece as a fixed wire and routed the net round it. The script is left as it ran, since a change to it would route the top again, and the fault is listed in the README.

The third round
---------------

Flat timing on the second round's top (``make target-flat-timing`` on the sign-off parasitics of a sign-off run that was stopped once its IR check had failed on the stale pending row) read a ``clk`` sink skew of 102.3 ps at SS against 100 ps, with TT at 88.8 and FF at 80.1 ps::

    func   SS            6.3       18.8      102.3      670.5      557.0  FAIL
    EARLY 754.1 u_dist/g_port[0].u_port/ent_value[20]$_DFFE_PP_/CLK
    LATE 856.4 u_lane2/u_window/u_bank2/u_macro/clk

The first round had levelled the sinks into its window (the lanes' latest estimate, 852.3 ps, less 85 ps) before it routed again, and its routing moved the earliest ones, 55 entry registers of the distributor's port 0 on six leaf buffers, to 754 ps. The third round (``flow/top/skew_eco.tcl``, commit ae8d603) swapped the 40 ``BUFx12`` leaf buffers with sinks under the floor from the L to the R flavour. The top's earliest sink moved from 754.1 to 760.2 ps at SS (the round's own estimate without derates), and setup (+3.4 ps) and hold (+6.0 ps) did not move. Flat timing on its result:

=====  ======  ==========  =========  ==========
Mode   Corner  Setup (ps)  Hold (ps)  Skew (ps)
=====  ======  ==========  =========  ==========
func   SS      +5.6        +18.8      96.2
func   TT      +189.5      +14.1      85.2
func   FF      +268.3      +2.9       78.0
shift  SS      +249.7      +18.8      96.2
shift  TT      +520.9      +14.1      85.2
=====  ======  ==========  =========  ==========

Sign-off of the top
-------------------

The recorded sign-off run of the final top (``make top-signoff SIGNOFF_ARGS="--record -j 11"`` at ae8d603, 07:07 to 07:58) ends::

    PASS  ir           2 of 2 items passed, 1581 s
    PASS  routing      6 of 6 items passed, 1688 s
    PASS  drc          3 of 3 items passed, 3071 s
    SIGNOFF PASS spmv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/spmv_top.toml --release -j 11`` on the same build, with its own output folder (07:58 to 08:46), ends ``SIGNOFF PASS spmv_top: 30 passed`` with ``record 22 of 22 items passed``.

An earlier run on the second round's top, at 4333587 before signoff/pending was removed, failed its IR check on the stale row alone (``nothing fails under the pending row spmv_top:ir``) with the same drops, and was stopped. LVS and routing found no short in the final top, so the first round's routing went round the M7 piece that met ``u_inbuf/net4845`` in the base.

=================================  ===========================  ===========================
Figure                             Release 1.6 (9bba34e)        Release 1.7 (ae8d603)
=================================  ===========================  ===========================
setup at SS, hold at FF            +4.4 ps, +5.0 ps             +5.6 ps, +2.9 ps
IR drop, VDD and VSS               1.470% and 1.580%            1.480% and 1.609%
power at TT                        269.9 mW                     336.8 mW
cells at synthesis, placed         30,973, 52,379               31,077, 54,684
port-register skew at SS           19.1 ps                      49.2 ps (limit 62.5)
flat sink skew at SS, TT, FF       87.1, 80.6, 78.9 ps          96.2, 85.2, 78.0 ps
lines, branches, mutants           99.2%, 99.2%, 17 of 20       99.6%, 99.4%, 18 of 20
                                   control                      control
=================================  ===========================  ===========================

Target scripts on the final layouts (``make -k targets`` split in two runs in the same build): SLVT 24.8% lane, 10.4% top, 20.2% chip; clock gating 90.5%, 96.5% and 98.7%; IR sums 2.066% on VDD and 2.342% on VSS; scan flush of 40 chains of 78 to 1,065 flops (20,147 in all) with the 19 listed flops off the chains; floorplan and no 256x128 pass; idle power 3.271 mW against 92.428 mW at full load, 3.5% at TT (limit 15%); flat timing as in the table of the third round. ``make idle-power-ss`` and ``make idle-clocked``, run afterwards at commit dd555f5 (whose build inputs are those of ae8d603) in the same build folder, read 6.965 mW idle against 78.948 mW at full load at SS, 8.8% (limit 15%), and 268 of 20,166 flops clocked in the idle window, with none of the 336 clock gates and no memory clocked.

The top's ``clk`` timing models of the final views, as ``make signoff`` wrote them, gave a maximum clock tree path below the minimum at every corner (SS 725.3 against 559.3 ps), as release 1.6's did at TT and FF. ``write_timing_model`` wrote the arrival at lane 2's ``clk`` pin without the lane's own tree. At commit 81a2a0e ``flow/scripts/write_views.tcl`` writes the clock tree paths again with the lanes' internal latency. ``make top-views`` in the same build then gave a ``clk`` maximum of 839.0, 625.9 and 506.3 ps at SS, TT and FF, against minima of 725.3, 528.6 and 419.4 ps. The lane's views and every other figure of the top's views did not change, and ``make handoff`` wrote 24 files with both verdicts PASS.
