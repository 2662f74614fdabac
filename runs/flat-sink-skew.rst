Clock sink skew across the hierarchy
====================================

The target holds the spread of the ``clk`` arrival over every register and memory clock pin of the core domain, both levels read flat, within 100 ps at every corner (*Roding-SpMV target scripts*, section Flat timing). This record reads where the spread comes from on release 1.1 (commit c53b1df), from the sink lists that ``make target-flat-timing`` wrote for that release (``func.CORNER.sinks.rpt``, 20,110 sinks: 12,636 in the lanes, 7,474 at the top with its SRAMs). The target is not met; this is an analysis, not a fix.

Spread by part
--------------

Arrivals in ps, ``func`` mode (``shift`` gives the same sinks and arrivals):

======  ===============  ===============  ===============  ===========  ============
Corner  All sinks        Middle 99%       Lanes only       Top median   Lane median
======  ===============  ===============  ===============  ===========  ============
SS      280.4 to 758.9   571.3 to 734.4   667.6 to 739.2   655.8        705.7
TT      202.6 to 608.6   432.1 to 545.1   497.9 to 550.9   478.9        521.7
FF      159.5 to 524.4   343.7 to 443.8   401.2 to 447.0   380.8        418.0
======  ===============  ===============  ===============  ===========  ============

Three things make up the 478.5, 406.0 and 364.8 ps:

- Single flops at the top far from the rest. The earliest are ``u_vecload/half_free`` (280.4 ps at SS) and ``u_dist/err_col`` (380.4 ps), then about ten of the vector load's control flops (463 to 478 ps at SS); they sit on the trunk's taps, and the ECO's levelling takes only the port registers (*Top ECO*). The latest is one SRAM clock pin, ``u_inbuf/u_col5/u_macro/rclk``, 9.5 ps after the next sink at SS and 57.7 ps at TT.
- The top's registers as a whole come before the lanes' flops: the medians lie 49.9, 42.8 and 37.2 ps apart at SS, TT and FF. ``clock_align.tcl`` balances the top's branches at SS against each lane's ``clk`` pin plus the mean insertion delay that the lane's timing view gives; this record did not find why the medians still differ.
- The two trees scale differently between corners: the top's is long wire, the lanes' is cells. The top's SRAM clock above reads 758.9 ps at SS and 524.4 ps at FF (0.69), a lane's SRAM clock 736.6 and 446.5 ps (0.61). A tree balanced at one corner spreads again at the others.

Even the middle 99% spans 163.1 ps at SS. Taking in the outliers alone would leave the target missed; it needs the top's tree balanced against the lanes' own flops at all three corners, which the top's clock structure (*Top clock trunk through the channel*) does not do. Flat timing stays a miss on this item in signoff/pending.

Levelling the sink groups
-------------------------

The branch levelling of ``clock_align.tcl`` balances means, so it cannot narrow a spread that lies inside the branches. A second step, ``level_sinks``, moves every group of sinks on one clock net, and every lane, into a window that ends at the latest sink and is 85 ps wide, by delay buffers (*Roding-SpMV top implementation flow*, section Clock tree). It runs at the tree stage, again after global routing, and in the ECO's first round on the extracted parasitics with a 5 ps margin. Each stage prints an estimate of the flat spread from the top's sinks and each lane's ``clk`` pin plus its timing view's shortest and longest insertion delay, without derates. The trials ran on the placement of the release 1.2 build (commit f4c51f4) in a build folder of their own.

===================================================  ==========  ==========  =============  ============
Tree stage trial                                     SS spread   FF spread   Delay buffers  Hold buffers
===================================================  ==========  ==========  =============  ============
release 1.2, branch levelling only                   504.6       366.0       0              12,986
groups to the lanes' middle, derates on              338.0       245.7       1,119          11,124
groups to the lanes' middle, derates off             122.3       134.0       1,439          11,059
window from the latest sink, fences kept             89.1        93.2        4,229          4,013
same, branch heads first                             90.3        92.7        3,637          3,968
same, shared drivers first                           87.0        88.1        831            9,251
===================================================  ==========  ==========  =============  ============

Spreads are in ps, read after the levelling, and the hold buffers are those of the repair and the single-pin chains that follow it. The first trials levelled every group to the middle of the lanes' flops, which left the register port's far end and the input buffer's sixth memory as late as before, and their delay buffers were legalised out of the register port's fence, which made that group later still. The window that ends at the latest sink brings every group within reach of those. Levelled groups need far fewer hold buffers, because the top's flops then take the clock together. Placing the buffers ahead of shared drivers cut the delay buffers to 831, but global routing then read hold 32.9 ps short at FF (4,639 pins under the margin), against 27.4 ps for branch heads first, which was taken.

With branch heads first, global routing moved the spread from 90.3 to 112.9 ps at SS, and the levelling there brought it to 89.9 ps (75.2 at FF) with 42 more buffers. Detailed routing moved it to 135.7 ps at SS and 96.5 ps at FF, with the lanes' clock 20 to 30 ps later against the top's than on global routing; the ECO's first round added 143 buffers and read 95.9 and 81.9 ps.

Flat timing on the result (release 1.3, commit e27b3e3) reads:

======  ===============  ===============  ===============  ===============  ==========
Corner  All sinks        Lanes only       Top, less one    Late memory      Release 1.2
======  ===============  ===============  ===============  ===============  ==========
SS      733.6 to 859.2   746.5 to 834.5   733.6 to 804.2   859.2            478.5
TT      536.9 to 651.9   554.5 to 621.9   536.9 to 589.4   651.9            406.0
FF      426.1 to 534.3   446.0 to 503.8   426.1 to 482.3   534.3            364.8
======  ===============  ===============  ===============  ===============  ==========

The spread is 125.6, 115.0 and 108.2 ps at SS, TT and FF. The late memory clock pin is ``u_inbuf/u_col5/u_macro/rclk``, to which the ECO's levelling gave eight buffers in three rounds: from the second round on, its new net was timed without wire, so it read early again. Without that pin the spread would be 100.9, 85.0 and 77.7 ps. The remaining differences lie between the estimate and flat timing: the lanes' flops flat span 88.0 ps at SS against 92.5 ps from the views, lane 1's are the latest, and the top's earliest sink lies 12.9 ps before the lanes' earliest, against 3.4 ps in the estimate.

The target is still missed. Commit f7c7e74 therefore judges the groups once in the ECO, before any buffer goes in, and widens the ECO's margin to 10 ps.

A trial of f7c7e74's ECO on release 1.3's routed top (the same base, both ECO rounds again, 202 delay buffers) ran ``signoff run --only parasitics,slack`` into a folder of its own (slack PASS, 48 items) and flat timing in func at SS and FF on its SPEF files. TT and the shift mode were not run, nor the rest of sign-off.

======  ===============  ===============  ================================  ==========
Corner  All sinks        Lanes only       ``u_inbuf/u_col5/u_macro/rclk``   Skew
======  ===============  ===============  ================================  ==========
SS      701.5 to 834.2   746.3 to 834.2   701.5, 31.5 ps before the next    132.7 FAIL
FF      429.2 to 503.7   not read         not an extreme                    74.5 PASS
======  ===============  ===============  ================================  ==========

Flat setup is +16.1 ps at SS and hold +0.7 ps at FF. The same memory clock pin is now the earliest sink at SS instead of the latest: with two buffers it comes 31.5 ps early, with eight it came 24.7 ps late. The flow's timing of that one pin differs from flat timing on the sign-off SPEF by tens of ps, and without it the spread at SS would be 101.2 ps. Why its two extractions differ was not found in this session; it is the next thing to read, before any change to the levelling.

The memory clock pin's long wire
--------------------------------

The extractions do not differ. On the trial's routed top, OpenROAD with the flow's own SPEF reads that pin at 701.5 ps at SS, as flat timing does, and the next sinks (the input buffer's data registers) at 733.0 ps, also as flat timing does. (Read in OpenROAD, the sign-off SPEF leaves every net whose instance names hold a ``/`` unannotated, STA-1648, so it is no measure there; flat timing reads it in OpenSTA from the netlist.) The clock paths of the pin, from ``report_checks -format full_clock_expanded`` on the flow's SPEF at SS without derates:

==============================  ======================  =========================================
Point                           Base (release 1.3)      Trial of f7c7e74, after the ECO
==============================  ======================  =========================================
``clkbuf_macro_15/Y``           560.3 ps                567.6 ps
wire to the next pin            148.1 ps, 49.1 fF       47.0 ps, 25.5 fF, to the first ECO buffer
slew at that pin                352.4 ps                149.4 ps
two ECO buffers                 none                    87.0 ps
``u_col5/u_macro/rclk``         708.4 ps                701.5 ps
==============================  ======================  =========================================

The shared tree step gives each memory clock pin a buffer of its own beside the nearest leaf of its tree. The input buffer's columns stand in the west strip, and the nearest leaf of the input buffer's tree lay 63 to 189 um from five of their six pin pairs (wclk and rclk). The pin's 24 fF at the end of that wire made the wire slow, and a delay buffer put beside the pin took that load off the wire, so that two buffers moved the pin 6.9 ps earlier where the levelling counted 22 ps later each. The levelling was right about the rest; the pin's own net was the cause. The same pin, at 763.9 ps before the levelling at the tree stage, was the latest top sink there, and the window ended on it.

Commit 2b7fdc6 puts repeaters on those nets at the tree stage, no stretch over 40 um, the last beside the pin (34 repeaters on ten pins), and widens the ECO's margin to 15 ps, since flat timing read the lanes' latest flops 5.1 ps later than their timing view gives (834.2 against 829.1 ps at SS on the trial). On release 1.3's placement, in a build folder of its own, the tree stage and global routing then read:

=============================  ==================  ==================
Tree stage and global routing  Release 1.3         2b7fdc6
=============================  ==================  ==================
latest top sink before         763.9 ps            751.6 ps
levelling delay buffers        3,637               898
tree stage hold buffers        3,266               1,890
spread after levelling, SS/FF  90.3 / 92.7 ps      86.0 / 75.9 ps
global route, spread SS/FF     89.9 / 75.2 ps      91.2 / 84.9 ps
global route setup at SS       +11.3 ps            -5.0 ps, one endpoint
global route hold at FF        +3.3 ps             +5.5 ps
=============================  ==================  ==================
