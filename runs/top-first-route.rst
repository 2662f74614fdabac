First routed top
================

The first top was routed from the RTL before the stream input registers moved ahead of the root gates, with the lane views of the first routed lane. Detailed routing took 70 minutes on four threads and ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 440717 um.

It was finished to GDS and given a ``signoff run`` without the function, equivalence and DRC checks, since its netlist no longer matched the RTL. That run decided the changes below, all of which went into the next top build.

Register port in a thin fence
-----------------------------

The register port's 1,466 cells stood in a fence 141 x 6.75 um under the lane column. The router detoured its nets in that margin, so two-pin nets of 18 um came out at 100 fF, slews reached 2.7 ns, and setup missed by 4.9 ns inside the port::

    fail slew/func/SS: 514 pins over; worst u_regport/u_core/_1249_/B 2.706 ns (at most 0.32)
    fail setup/func/SS: -4.9178 ns, u_regport/u_core/access_addr[0]$_DFFE_PP_/QN to u_regport/u_core/read_data[7]$_SDFFCE_PN0P_/D

The congestion map showed the margin under the lanes as the only hot spot outside the strips. The fence now spans the whole south margin, 214 um wide (``flow/top/regions.tcl``).

Long clock trunks
-----------------

The tree builder clocked the ungated flags of the vector copies straight from trunk nets that ran up to 125 um along the west strip, and their clock pins saw 195 ps of slew at the typical corner (limit 60). The top's post-tree hook had skipped the shared 40 um wire repair, because it spread the balanced registers by 100 ps. It now buffers clock wires over 60 um before the root registers and lanes are aligned, so the alignment works on the repaired tree.

IR drop at the strips
---------------------

The top dropped 2.91% of VDD at the result buffers in the east strip and 2.45% of VSS at the input buffer's columns in the west strip, against 1.7%. The nearest M9 strap of VDD stands at x = 170.5 um and that of VSS at x = 45.5 um, so each strip draws one rail up to 45 um sideways through M8. The drop grew with that distance (VDD, worst standard cell in 20 um bins across y = 150 to 200 um)::

    x (um)   0-20  20-40  40-60  ...  160-180  180-200  200-216
    mV        4.8    2.8    2.3          4.1     14.3     14.9

The sign-off command's own analysis script was run again on that layout with M8 and M9 widened in place (same vias):

===========================  ===========  ===========
M8 straps                    VDD worst    VSS worst
===========================  ===========  ===========
1.6 um on 10.8 um (built)    20.4 mV      17.1 mV
4.0 um                       13.6 mV      not run
4.8 um                       12.6 mV      12.6 mV
4.8 um, M9 at 12 um          12.4 mV      12.0 mV
===========================  ===========  ===========

The limit is 11.9 mV. M8 may be at most 2 um wide in the kit, with 1 um of spacing at that width, so the next build has 2 um straps on a 6 um pitch (a third of the layer for each rail, against 44% at 4.8 um) and M9 at 12 um. Their via arrays grow with the overlaps, which the table leaves out.

Hold repair that stopped
------------------------

With the input registers on the clock ahead of the gates, the tree's hold repair stopped on single scan inputs and left the rest unrepaired::

    4870 |       0 |    1219 |            0 |    +1.1% | -99.194 | -29703.273 | u_dist/nnz_added[2]$_SDFF_PN0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The top's post-tree hook now gives each pin still under the hold margin a chain of buffers of its own, sized to its slack, while its setup slack allows. In a trial on the earlier lane views this added 3,284 buffers at 953 pins and left the fast corner at +5.0 ps.

Other findings
--------------

- structure listed 21 constant count bits of ``m_res_tdata`` and 46 unread inputs (``reg_addr[1:0]`` and the unused ``s_nz_tkeep`` bits), and crossings listed the register port's handshake, data and resets. Each is now under ``[[allow]]`` or ``[[crossing]]`` in ``signoff/spmv_top.toml`` with its reason.
- clocks read 112 ps of port skew at the slow corner (limit 62.5), from ``u_vecload/err_vec_len`` at 577 ps against a mean of 689 ps.
- antenna, placement, grid, LVS, parasitics, corners and power had nothing to fail, so their pending rows were removed.

Tree of the second top
----------------------

With the stream input registers ahead of the unit gates, the tree builder put them, like the gate control before, 50 to 190 ps after the mean of the flops, since it balances every sink of the root net against the gated trees. The post-tree hook now takes delay buffers out ahead of each such group in turn, from the latest flop's chain, until the group's mean is within 15 ps. A first version that judged each flop alone took the input buffer's registers to 115 ps before the mean. The hold repair then ran into the stock limit of 20% new buffers (RSZ-0060) and stopped the run, so the top's hook allows 40%::

    cts: root registers 74.8 ps after the flops' mean 685.7, now 5.6 after 3 buffers removed
    cts: input buffer's input registers 52.5 ps after the flops' mean 685.7, now 5.2 after 2 buffers removed
    [INFO RSZ-0032] Inserted 10992 hold buffers.
    cts slow: setup wns 2.2 ps, tns 0.0 ps; hold wns 6.5 ps, tns 0.0 ps
    cts fast: setup wns 287.7 ps, tns 0.0 ps; hold wns 5.0 ps, tns 0.0 ps

The hold buffers are 2.7 times those of the first top (4,061). Most sit on the 384 data inputs of the input buffer and the lane outputs into the collector's receive buffers, whose registers take the clock after the mean.

Hold after global routing
-------------------------

Global routing of the frozen RTL's top read hold down to -82 ps at the fast corner on 961 endpoints, mostly the input buffer's data inputs and the entries into lane 1, since the routed clock wires differ from the tree stage's M5 estimate. The stock repair took 15 s an iteration there and had reached -76 ps after 40 minutes. Buffer chains made by the tree stage's procedure in that step crashed the detailed placement that follows (``grt::GlobalRouter::addDirtyNet``), so the step now repairs setup alone. That run finished global routing with no overflow and was in detailed routing when this record was written, so the routed top of the frozen RTL and its sign-off run are not here. A larger hold margin at the tree stage was started as an alternative and stopped unfinished.

Lane slew ECO, not kept
-----------------------

The rebuilt lane's sign-off run read 22 to 30 slews of 322 to 330 ps against 320 ps. A post-route script moved four drivers to SLVT, but the rest are SLVT buffers already, and its second version, which took them one size up and rerouted their nets incrementally, broke the connectivity of other nets and crashed. It was not kept, and the lane's electrical item stays open. A larger slew margin in the lane's own repair, with a rebuild, is the next step.
