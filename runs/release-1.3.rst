Release 1.3
===========

Release 1.3 is commit e27b3e3. It levels every group of the top's clock sinks, and every lane, into the window of the flat clock skew, at the tree stage, after global routing and in the ECO's first round (*Clock sink skew across the hierarchy*, section Levelling the sink groups). The lane and the top's stages up to placement have the inputs of release 1.2.

How the run went
----------------

The run used a clone of e27b3e3 whose build folder began as a copy of release 1.2's lane and of the top up to placement, which have the same inputs, so it did not begin from an empty build folder. The steps of ``make signoff`` ran by hand in its order on eight threads: ``make top-cts`` (the fourth of the tree stage trials in the record above, 6 minutes), ``make top-final`` (66 minutes, detailed routing 43 with no violation left), ``make top-eco`` (61 minutes), ``make top-views``, ``make top-signoff SIGNOFF_ARGS=--record`` (56 minutes, four cores) and ``make -k targets``. The lane's sign-off is release 1.2's recorded run of the same lane, copied into the build folder.

Verdicts
--------

==========================================  =============================================================
Run                                         Verdict
==========================================  =============================================================
lane, release 1.2's recorded run            SIGNOFF PASS, 27 checks passed
top, ``make top-signoff`` (recorded)        SIGNOFF PASS, 28 checks passed
==========================================  =============================================================

The lock check had no lock to compare in the clone, record writes and does not compare in a recorded run, and frozen, antenna, rebuilt and faults had nothing to judge. The top's items, against release 1.2:

===================================  ===========================  ===========================
Item                                 Release 1.2                  Release 1.3
===================================  ===========================  ===========================
setup, SS func                       +6.1 ps                      +18.9 ps
hold, SS, TT and FF                  +15.2, +12.7 and +5.4 ps     +17.7, +14.1 and +0.9 ps
port skew, SS, TT and FF             49.1, 51.6 and 60.3 ps       23.5, 33.4 and 39.7 ps
clock slew at TT                     49.1 ps                      48.6 ps
worst data slew                      290 ps at SS                 312 ps at SS
IR drop, VDD and VSS                 1.458% and 1.577%            1.504% and 1.580%
placed cells                         51,744                       55,715
cell area                            6,857 um2                    7,750 um2
wire length                          390,517 um                   440,112 um
power at TT, lanes' runs included    267.8 mW                     271.7 mW
===================================  ===========================  ===========================

The worst hold at FF is ``s_nz_tdata[377]`` into ``u_inbuf/in_data[377]``: the stream input registers now take their clock with the other groups, 23.5 ps apart at SS, and the input's minimum delay counts from their mean. The tree stage's hold repair inserted 3,968 buffers, against 12,986 in release 1.2, and the clock tree 3,637 delay buffers more. The standard cells take 9.3 mW more at full load (91.302 against 81.989 mW at TT, from ``target_idle_power.py``) and 0.47 mW more in idle, since most delay buffers lie behind the unit gates.

Figures
-------

``make -k targets`` in the same clone:

=====================================  ==================================================================  ========
Script                                 Figure                                                              Verdict
=====================================  ==================================================================  ========
``scripts/flat_timing.tcl``            setup +18.9 ps at SS in func, met at every corner in both modes;    FAIL
                                       hold +17.7, +14.1 and +0.7 ps at SS, TT and FF; clk sink skew
                                       125.6, 115.0 and 108.2 ps against 100
``scripts/check_no_256x128.py``        no ``fakeram_256x128`` in either netlist or database                PASS
``scripts/target_slvt.py``             lane 23.3%, top 10.4%, chip 19.1% SLVT (limit 32%)                  PASS
``scripts/target_clock_gating.py``     lane 90.5%, top 96.9%, chip 98.8% of flops gated (limit 85%)        PASS
``scripts/target_floorplan_top.py``    die 216.000 x 432.000 um, channels 11.880 um, 858 pins on edges     PASS
``scripts/target_ir_drop.py``          VDD 0.406% + 1.504% = 1.909%, VSS 0.605% + 1.580% = 2.185%          PASS
``scan_shift.py``, lane                8 chains of 394 to 395 flops, 3,154 in all                          PASS
``scan_shift.py``, top                 40 chains of 39 to 1,065 flops, 20,106 in all                       PASS
``target_idle_power.py``               3.213 mW idle over 91.302 mW at full load, 3.5% at TT               PASS
=====================================  ==================================================================  ========

The flat clock sink skew fell from 478.5, 406.0 and 364.8 ps to 125.6, 115.0 and 108.2 ps at SS, TT and FF, and stays over the 100 ps target. The latest sink at every corner is one memory clock pin, ``u_inbuf/u_col5/u_macro/rclk``, 24.7, 30.0 and 30.5 ps after the next sink; without it the spread would be 100.9, 85.0 and 77.7 ps. The ECO's levelling gave that pin eight delay buffers in three rounds: after the first, each new net was timed without wire, so the pin read early again and gained six more. The lanes' own flops span 88.0, 67.4 and 57.8 ps, with lane 1's the latest, and the top's earliest flops (the input buffer's flags at SS and TT, the distributor's values at FF) lie 12.9, 17.6 and 19.9 ps before the lanes' earliest (*Clock sink skew across the hierarchy*).
