Top clock trunk through the channel
===================================

The top routed from the frozen RTL read port skew of 100.9, 108.0 and 115.5 ps at SS, TT and FF against 62.5 ps, hold at -119 ps after global routing, and needed 5,108 buffers to mend it (*top-route-hold.rst*). Its cause was the tree builder's own topology: trees whose sinks lay in both strips were drawn straight across a lane, where M1 to M6 belong to the lane and M7 runs north-south only, so global routing took those nets round the lane's end, up to 240 um for 100 um.

Structure
---------

``flow/top/clock_trunk.tcl`` now builds the top's clock structure ahead of the tree builder, finding every object by query:

- The root gates stay in their fence beside the ``clk`` pin. The port's net drives only the nine root gates and three branch heads.
- Every clock load west of the lane column's middle leaves the east strip on a trunk of BUFx12 repeaters placed in the channel between lanes 1 and 2, at most 40 um apart, one row per trunk: one for the stream input registers (with the clock gates in front of them), one for the other ungated registers, and one for each unit gate with loads in the west strip. The builder grows a tree below each trunk's last repeater in the west strip.
- The ungated loads in the east and south go behind a head buffer beside the root gates, so that the builder does not balance the root gates against flops.
- The trunks and the repeaters to the lanes' ``clk`` pins were meant to take a non-default rule of double width and spacing on M4 to M7, the layers that global routing gives clock nets (``flow/top/grt_pre.tcl``). The rule was written in a form that ``create_ndr`` rejects (ODB-1009 in every routing log up to release 1.0), so it never applied: every run in this record routed the trunks at the default width. The rule was removed at commit 5e9ce17.

``flow/top/clock_align.tcl`` then levels the branches (each root gate, and each head on the port's net) by delay buffers ahead of the head, against the latest branch, where a lane's flops count at its ``clk`` pin plus the mean of its timing view's shortest and longest insertion delay (265.2 ps at SS). The stream input registers are set 25 ps ahead of the others, because their input delays count from the flops' mean with no minimum. After global routing the same step runs again on its parasitics, first taking delay buffers out of branches that came late.

Trials
------

Each trial was judged with a probe of the clock tree stage on the same placement (``clock: branch`` lines give each branch's mean and range at SS, placement parasitics).

==============================================  =====================================  ==========================================
Trial                                           Clock at SS after the tree             Hold at the fast corner, before repair
==============================================  =====================================  ==========================================
builder on the listed nets only (-clk_nets)     collector's flops 253 to 441 ps,       not judged
                                                gated branches not balanced
stock builder below the trunks                  flops 600 to 775 ps                    1,964 endpoints, -122.5 ps, TNS -48.0 ns
same, branches levelled                         branch means within 17 ps              2,149 endpoints, -104.3 ps, TNS -53.6 ns
same, each leaf levelled to the 90th            925 delay buffers, flops 673 to        2,194 endpoints, -123.8 ps, TNS -48.7 ns
percentile                                      868 ps
==============================================  =====================================  ==========================================

The builder balances only the nets that it is given, so the first trial left the gated trees unbalanced against their units' free flops. The levelling of leaves did not reduce hold misses and was dropped. The largest group of hold misses in the stock-builder trial was 384 stream inputs into the input buffer's input registers and 128 into the vector broadcast's, up to 120 ps late on the west strip's shared tree, which led to their own trunk.

Result
------

Top built from commit 0082fed (RTL with the flopped root-gate enables), branch means at SS in ps:

=====================  ================  =====================  ================
Branch                 after the tree    global route, before   change
                                         levelling
=====================  ================  =====================  ================
lanes 0 to 3           679.7 to 701.5    690.8 to 715.6         +11 to +14
stream input regs      661.6             685.4                  +24
unit gates             680.6 to 701.9    699.1 to 727.6         +18 to +29
free, west trunk       684.9             748.8                  +64
free, east and south   684.5             765.2                  +81
=====================  ================  =====================  ================

The lanes' clocks now move together from the tree to global routing, within 25 ps of each other, where lane 1 had come 109 ps late on the old tree. The free registers' trees, which run along the south margin and the west strip, came 64 and 81 ps later on global-route parasitics, and the branches were levelled again there. Hold still needs many buffers: the tree stage's stock repair added 11,581 and the pin chains 1,850 (30 ps of margin on lane paths), and global routing read -80.1 ps at the fast corner after the levelling and took 3,845 more, for -9.0 ps hold at FF and -30.9 ps setup at SS on global-route parasitics. The trunk removed the lane-end detours but not the spread inside the builder's trees (the unit branches' flops range over 150 ps, with single flops on the vector broadcast's and the distributor's branches at 300 to 375 ps), which is what the hold repair pays for. That spread is left open.

Release 1.0
-----------

The release build at d902eda read port skew of 200.3, 139.9 and 106.3 ps at SS, TT and FF (318, 36 and 1 of 651 port registers over 62.5 ps), worst ``u_vecload/tready_q`` at 489.4 ps against a mean of 689.7 ps at SS. Flat, with both SPEFs, the ``clk`` sinks spread 517.9, 437.5 and 391.7 ps. The earliest sinks at FF in ``make target-flat-timing`` are single flops of the vector broadcast and the distributor, and the latest the register port's flops and an input buffer SRAM:

.. code-block:: text

   early    173.3  u_vecload/half_free$_SDFF_PN1_/CLK
   early    234.5  u_dist/err_col$_SDFF_PN0_/CLK
   early    294.0  u_vecload/err_vec_len$_SDFF_PN0_/CLK
   early    299.1  u_vecload/tready_q$_DFF_PN0_/CLK
   late     511.3  u_regport/u_core/row_count[7]$_SDFFE_PN0P_/CLK
   late     565.1  u_inbuf/u_col5/u_macro/rclk

The ECO's stronger clock drivers and split leaves cleared the register port's slow clock pins (56 over 60 ps at TT at f2b116f), and one pin now reads 271.9 ps at TT (``u_gate_ctrl/lane_gate[0].hold_count[0]``), whose cause was not traced. Levelling the early flops' leaves in the ECO, with delay buffers ahead of their clock pins, was judged from these figures but not run.

Trunk spacing rule trial
------------------------

``flow/top/grt_pre.tcl`` takes the tree builder's double-spacing rule (``CTS_NDR_1``) off every clock net before global routing, since the router's incremental mode once gave it up one net at a time, about seven minutes a net, in the register port's margin. A double-width rule is not possible on M4 to M7: the technology LEF's width tables allow 0.024 um and then 0.12 um on M4 and M5, and 0.032 and then 0.16 um on M6 and M7. A trial after release 1.4 gave the spacing rule back to the trunks alone: the builder's 457 nets lost it as before, and the 44 nets named ``clktrunk_*_net`` and ``clknet_u_laneK_N`` (the trunks and the repeaters to the lanes' ``clk`` pins) took it again. It ran from release 1.4's clock tree (the same database) in a build folder of its own, through global and detailed routing, both ECO rounds, ``signoff run --only parasitics`` and flat timing in func at SS, TT and FF. The shift mode and the rest of sign-off were not run. The hook's change was:

.. code-block:: tcl

   foreach net [[ord::get_db_block] getNets] {
     if {[regexp {^(clktrunk_.*_net|clknet_u_lane[0-3]_[0-9]+)$} [$net getName]]} {
       $net setNonDefaultRule $rule   ;# the rule taken off the builder's nets
     }
   }

===================================  =====================  =====================
Item                                 Release 1.4            Trunk rule trial
===================================  =====================  =====================
global routing, wall time            13 minutes             11 minutes
global routing, hold buffers         3,408                  3,026
global routing, setup / hold         -5.0 / +5.5 ps         -5.3 / +6.7 ps
detailed routing violations          0                      0
ECO levelling delay buffers          562                    546
flat setup at SS, hold at FF         +4.3 / +0.7 ps         +4.4 / +0.7 ps
flat sink skew, SS / TT / FF         92.6 / 80.0 / 75.7     86.8 / 80.6 / 78.9
===================================  =====================  =====================

Global routing did not stall with the rule on these 44 nets, and detailed routing ended clean. Up to release 1.4 the top's clock nets routed without a non-default rule. The flow then took the trial's change over, with checks that stop the hook when no rule or no trunk net is found, and the release after 1.4 is its first full ``make signoff``.
