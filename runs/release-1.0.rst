Release 1.0
===========

Release 1.0 is commit d902eda. ``make signoff`` ran from a clone of that commit with ``build/`` linked to a folder under ``/var/cache``, and ``signoff run --release`` ran at both levels on its results. The design is not signed off: the lane passes, and the top's whole run ends SIGNOFF OPEN with slack, clocks, electrical and record open in signoff/pending.

How the run went
----------------

The lane's stages ran first, from a clone of f1d086e into an empty build folder (``make lane-views``, 71 minutes on four threads). No input of the lane's stages changed between f1d086e and d902eda, so ``make signoff`` found them current, and the lane's netlist came out identical to the one signed off in the last session.

A first ``make signoff`` at 3371e2d went through the top's flow, both ECO rounds and the views, and its sign-off run then failed the structure check:

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 45 s
           fail undriven: 75 undriven nets and pins not listed under [[allow]] what = "undriven": portin_0.A, portin_1.A, portin_10.A, portin_11.A, portin_12.A and 70 more
           fail drivers: 75 nets with drivers that can fight not listed under [[allow]] what = "drivers": reg_addr[0], reg_addr[1], s_nz_tkeep[10], s_nz_tkeep[11], s_nz_tkeep[13] and 70 more

``flow/top/port_buffers.tcl`` had moved each far input port onto its new buffer's input net with ``dbBTerm`` disconnect and connect, which left the port on its old net: port and buffer drove the loads together, and the buffer's input floated. LVS and equivalence passed on that top. The run was stopped, the script was fixed at d902eda (the port keeps its net and the loads move behind the buffer), and ``make signoff`` ran again in the same clone, pulled to d902eda. Synthesis and the floorplan of the top, whose inputs had not changed, were found current; placement and every later stage ran again.

The first attempt's sign-off run had also read, before it was stopped: setup met at every corner, hold -1.9 ps at FF on 4 endpoints (stream registers into the input buffer's SRAM write data), output hold -28.0 ps at SS in shift on ``scan_out[7]``, and 8 slews over the limit, up to 510 ps, on the north scan inputs' wires across lane 3.

Verdicts
--------

==================================  ============================================================
Run                                 Verdict
==================================  ============================================================
lane, ``make signoff``              SIGNOFF PASS, 29 checks passed
lane, ``signoff run --release``     SIGNOFF PASS, 29 checks passed (15 minutes on three cores)
top, ``make signoff``               SIGNOFF OPEN, 26 checks passed; open: slack, clocks, electrical, record
top, ``signoff run --release``      SIGNOFF FAIL, 26 checks passed; failed: slack, clocks, electrical, record (61 minutes on four cores)
==================================  ============================================================

The top's open checks, each with its row in signoff/pending:

- slack: setup met at SS, TT and FF in both modes; hold -1.5 ps at FF on one endpoint (``u_vecload/in_data[100]`` to ``lane_copy[1].data_q[100]``); output hold in shift -42.7, -12.9 and -4.8 ps at SS, TT and FF on ``scan_out[7]``, from ``u_regport/u_host/request_wdata[27]``;
- clocks: port skew 200.3, 139.9 and 106.3 ps at SS, TT and FF against 62.5 ps, worst ``u_vecload/tready_q`` at 489.4 ps against a mean of 689.7 ps at SS; clock slew 271.9 ps at TT on one pin (``u_gate_ctrl/lane_gate[0].hold_count[0]``) against 60 ps, whose cause was not traced;
- electrical: 8 slews over the 320 ps limit at every corner, up to 497 ps, at the far end of wires across a lane (*Top slews*);
- record: no row in runs/signoff.csv until the top passes.

Figures
-------

The project's own scripts on the release (``make -k targets``, on the final layouts and the sign-off runs' SPEF). Flat timing, idle power and the scan shifts were also started by hand, with the same commands, once the top's sign-off run had written its SPEF; every script that finished in both gave the same figures, and the idle power figure is from the run by hand, since ``make signoff`` had not reached it when this record was written. ``make signoff`` ends with an error, since flat timing fails:

=====================================  ==================================================================  ========
Script                                 Figure                                                              Verdict
=====================================  ==================================================================  ========
``scripts/flat_timing.tcl``            setup +3.5 ps at SS; hold +3.3, -3.6 and -10.5 ps at SS, TT and     FAIL
                                       FF (func), -59.0, -30.0 and -19.8 ps (shift); clk sink skew
                                       517.9, 437.5 and 391.7 ps against 100
``scripts/check_no_256x128.py``        no ``fakeram_256x128`` in either netlist or database                PASS
``scripts/target_slvt.py``             lane 23.3%, top 11.2%, chip 19.5% SLVT (limit 32%)                  PASS
``scripts/target_clock_gating.py``     lane 90.5%, top 96.9%, chip 98.8% of flops gated (limit 85%)        PASS
``scripts/target_floorplan_top.py``    die 216.000 x 432.000 um, channels 11.880 um, 858 pins on edges     PASS
``scripts/target_ir_drop.py``          VDD 0.406% + 1.460% = 1.865%, VSS 0.605% + 1.578% = 2.183%          PASS
``scan_shift.py``, lane                8 chains of 394 to 395 flops, 3,154 in all                          PASS
``scan_shift.py``, top                 40 chains of 39 to 1,065 flops, 20,106 in all                       PASS
``target_idle_power.py``               3.278 mW idle over 82.984 mW at full load, 4.0% at TT               PASS
=====================================  ==================================================================  ========

The flat hold misses are output holds: ``s_vec_tready`` from ``u_vecload/tready_q`` in func at FF, whose clock comes about 200 ps before the port registers' mean, and ``scan_out[7]`` in shift at SS, which the top's own run also reports. The top's drop, from its sign-off run, is 1.46% on VDD and 1.58% on VSS, as before the release, since the grid did not change.

Run times
---------

=====================================================  =========================
Step                                                   Time
=====================================================  =========================
lane, synthesis to views (four threads)                71 minutes
lane, ``signoff run`` (four cores, beside the top)     about 11 minutes
top, placement to GDS (eight threads)                  65 minutes (global route 16, detailed route 39)
top, first ECO round                                   51 minutes
top, second ECO round                                  3 minutes
top, views                                             5 minutes
top, ``signoff run`` (four cores)                      58 minutes, beside the release run
target scripts                                         flat timing about 25 minutes, idle power about 10
=====================================================  =========================

The top's synthesis and floorplan came from the first attempt, where they took 5 minutes.
