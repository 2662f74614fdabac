Top functional ECO: the non-finite flag
=======================================

Release 1.6 adds ``ERROR.NONFINITE`` to release 1.5's routed top by ``make top-eco-func`` (*Roding-SpMV top implementation flow*, section Functional ECO). Both trials below ran in a clone whose build folder was a copy of release 1.5's, so the start database was release 1.5's final top (``eco/6_final.odb``) as its own release run left it. The stage ran on eight threads beside other runs, and its make targets were run with the base's stages taken as up to date (``make -o``), since that folder's stamps came from another checkout.

The patch
---------

``flow/top/eco_patch.py`` compared 7,561 registers and macros of the two synthesised netlists over 4,096 patterns. Two differ: ``u_collect/u_output/nonfinite_sent`` is new, and the next state of ``u_regport/u_core/error_flags[3]`` changed. Release 1.5's netlist already holds ``error_flags[3]``, whose next state was zero through its reset and its own loop, and ``read_data[3]`` already read it at address 0x08, so ``read_data[3]`` is not in the patch. 630 registers compute the same next state from gates that synthesis built differently in the two runs, with other buffers and other don't-care choices; sign-off's equivalence check proves them.

.. code-block:: text

   eco_patch: 7561 registers and macros compared over 4096 patterns, 2 changed or new, 630 equal in simulation but built differently
   eco_patch: 12 cells (1 flops), 12 nets, 1 pins rewired
   eco: 2 dead cells removed: grt_hold_493 u_regport/u_core/_1592_
   eco: scan_out[5] path taken from net6020 at place6028
   eco: u_collect/u_output/nonfinite_sent$_SDFF_PN0_ appended to scan chain 5 at position 1064, after u_collect/g_lane\[0\].u_receive/entry\[222\]$_DFFE_PP_, 3.1 um of detour
   eco: 5 repeaters
   eco: 0 hold buffers
   eco: 45 nets routed again

The patch is one scan flop (SDFHx1, on ``row_sent``'s clock net ``clkleaf_200_net`` and its scan enable net), eleven gates of the two cones (five of them in the register port's fence), and five BUFx4 repeaters on the nets from the collector in the east strip to the register port in the south margin and from the core reset synchronizer. The old data input of ``error_flags[3]`` lost its hold buffer ``grt_hold_493`` and the gate ``_1592_``, which drove nothing else. Placement parasitics gave the patch's endpoints 39.0 to 61.9 ps of hold slack, so no hold buffer went in. Detailed routing of the 45 touched nets took 30:51 on eight threads and ended with no violation after four passes (385, 123, 115, 0); its first pass works over the whole die. The flavour round then swapped one driver of a slow pin and nothing else. The whole stage took 38:49.

Trial 1 (f0786eb)
-----------------

The first trial failed three checks of sign-off:

.. code-block:: text

   FAIL  placement    3 of 4 items passed, 265 s
           fail legal: check_placement: overlap (118430): FILLER_0_1014_1 (DECAPx10_ASAP7_75t_L) overlaps FILLER_0_1014 (DECAPx10_ASAP7_75t_L), ...
   FAIL  equiv        5 of 6 items passed, 299 s
           fail registers: 1 of 7555 registers' next states differ from the synthesised netlist: u_collect.sum_share[30]
   FAIL  lvs          6 of 7 items passed, 475 s
           fail shorts: 91764 shorts: the inside of FILLER_0_134 to the inside of FILLER_0_134_1, ...

The script had put every start filler that no patch cell covered back under its own name and place, and then ran ``filler_placement``, which fills every gap as if no filler stood there, so the die held two layers of fill. The fill is now placed anew, and sign-off's frozen placement does not count fill. The equivalence failure came from the scan chain. The new flop was to take over the path from chain 5's last flop to ``scan_out[5]``, and the script walked back from the port through buffers, past a buffer whose net also fed the collector's receive logic, and moved that buffer's input to the new flop. The walk now stops at a net with any other load. The same fault made the workload fail on the final netlist in the power check (``result beat 3: got ... c017ce25fec1a712 ..., expected ... c017ce25fea1a712``). The bench also failed on ``ERROR`` in that run, since the model and bench of release 1.6 had not yet been merged.

Trial 2 (87d6e58, bench from 4c75bd6)
-------------------------------------

Sign-off of the lane and of the top, with release 1.6's bench, in that order:

.. code-block:: text

   SIGNOFF PASS spmv_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 106 s
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 124 s

The worst paths through the patch's cells, on sign-off's parasitics (``scripts/probes/patch_paths.tcl``):

.. code-block:: text

   patch path max 248.8 ps: m_res_tready to u_collect/u_output/nonfinite_sent$_SDFF_PN0_/D through u_collect/u_output/eco_func_1          (SS)
   patch path max 501.1 ps: u_collect/u_output/nonfinite_sent$_SDFF_PN0_/QN to u_regport/u_core/error_flags[3]$_SDFF_PN0_/D through eco_func_repeat_018239   (SS)
   patch path min 27.4 ps: m_res_tready to u_collect/u_output/nonfinite_sent$_SDFF_PN0_/D through u_collect/u_output/eco_func_1           (FF)
   patch path min 31.5 ps: u_regport/u_core/access_wdata[3]$_DFFE_PP_/QN to u_regport/u_core/error_flags[3]$_SDFF_PN0_/D through u_regport/u_core/eco_func_7   (FF)

``make target-scan-top`` on the result: ``PASS scan shift, top: 40 chains of 39 to 1065 flops, 20107 in all``.

Before and after
----------------

The flow's own timing report of the stage's final database (``6_report``, placement-stage parasitics of the flow, not sign-off's) against that of release 1.5's final top in the same build folder:

=====================================  ==================  ==================
Figure                                 Release 1.5         Trial 2
=====================================  ==================  ==================
setup, SS                              +4.4 ps             +4.4 ps
hold, FF                               +3.4 ps             +3.3 ps
cells added                            n/a                 12 (1 flop)
cells removed                          n/a                 2
start cells moved                      n/a                 0
nets routed again                      n/a                 45
detailed routing violations at end     0                   0
=====================================  ==================  ==================

Trial 2's top sign-off run was stopped in its drc check, after every check that had ended had passed, so it wrote no ``report.json``. Its sign-off figures come from release 1.6's own run, below.

Release 1.6's run
-----------------

In release 1.6's run of ``make signoff`` from an empty build folder at 9bba34e (*Release 1.6*), the stage started from the start database that the same run had built, and made the same patch as trial 2: the same 12 cells, the same dead cells, chain 5 at position 1064, five repeaters, no hold buffer and 45 nets routed again. Its patch round ran from 05:30 to 06:27 UTC on 27 December 2026 on eight threads, 49 minutes of it in detailed routing, whose passes ended with 385, 123, 115 and 0 violations as in trial 2; the flavour round, the report and the GDS took until 06:31. The flavour round again swapped one driver of a slow pin and nothing else.

The run's top sign-off (``make top-signoff SIGNOFF_ARGS=--record``, 06:33 to 07:50) ended::

    PASS  frozen       6 of 6 items passed, 178 s
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 203 s
    SIGNOFF PASS spmv_top: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen figures, against the start database ``eco/6_final.odb`` of the same run:

==========================  ======  ==========================================================================
Figure                      Count   What
==========================  ======  ==========================================================================
cells added                 17      the patch's 11 gates and one flop, and its five repeaters
cells removed               2       ``grt_hold_493`` and ``u_regport/u_core/_1592_``, under ``except``
cells resized               1       the flavour round's faster driver of one slow pin
cells moved                 0
nets rerouted               112     nets whose wires differ from the start's: the stage routed 45 again, and
                                    the detailed router also moves its neighbours' wires
==========================  ======  ==========================================================================

The placement, pins, pin order, outline and clock tree kept are unchanged but for the three names under ``except``: the new flop on ``row_sent``'s clock net and the two dead cells. The equivalence check proved every output, register, clock, reset and macro input equal to release 1.6's synthesised netlist (7,555 registers).

The worst paths through the patch's cells on that sign-off run's parasitics (``scripts/probes/patch_paths.tcl``), given as slack, at SS for setup and at SS and FF for hold:

.. code-block:: text

   SS, setup: patch path max 248.8 ps: m_res_tready to u_collect/u_output/nonfinite_sent$_SDFF_PN0_/D through u_collect/u_output/eco_func_1
   SS, setup: patch path max 501.1 ps: u_collect/u_output/nonfinite_sent$_SDFF_PN0_/QN to u_regport/u_core/error_flags[3]$_SDFF_PN0_/D through eco_func_repeat_018239
   SS, hold:  patch path min 66.4 ps: m_res_tready to u_collect/u_output/nonfinite_sent$_SDFF_PN0_/D through u_collect/u_output/eco_func_1
   FF, setup: patch path max 409.7 ps: m_res_tready to u_collect/u_output/nonfinite_sent$_SDFF_PN0_/D through u_collect/u_output/eco_func_1
   FF, hold:  patch path min 27.4 ps: m_res_tready to u_collect/u_output/nonfinite_sent$_SDFF_PN0_/D through u_collect/u_output/eco_func_1
   FF, hold:  patch path min 31.5 ps: u_regport/u_core/access_wdata[3]$_DFFE_PP_/QN to u_regport/u_core/error_flags[3]$_SDFF_PN0_/D through u_regport/u_core/eco_func_7

The patch's paths are far from the top's worst: setup +4.4 ps at SS and hold +5.0 ps at FF lie on paths that the patch does not touch.

Sign-off before and after
-------------------------

The top's sign-off run of release 1.5 (*Release 1.5*) against release 1.6's:

=====================================  ===========================  ===========================
Item                                   Release 1.5                  Release 1.6
=====================================  ===========================  ===========================
checks passed                          28                           30 (lock and frozen added)
setup, SS func                         +4.4 ps                      +4.4 ps
hold, SS, TT and FF                    +14.2, +12.4 and +4.8 ps     +14.33, +12.43 and +4.96 ps
port skew, func, SS, TT and FF         19.0, 25.4 and 31.1 ps       19.09, 25.47 and 31.18 ps
port skew, shift, SS, TT and FF        19.0, 28.2 and 35.6 ps       19.09, 28.25 and 35.68 ps
clock slew at TT                       46.9 ps                      46.9 ps
worst data slew                        307 ps at SS                 307 ps at SS
IR drop, VDD and VSS                   1.470% and 1.580%            1.470% and 1.580%
cells at synthesis                     31,273                       30,973
registers                              n/a                          7,548
placed cells                           52,364                       52,379
cell area                              7,136 um2                    7,138 um2
wire length                            391,216 um                   392,261 um
vias                                   477,825                      478,360
power at TT, lanes' runs included      269.9 mW                     269.9 mW
=====================================  ===========================  ===========================

Release 1.5's column is as its record gives it, to one decimal; release 1.6's hold at SS and TT and its port skews, read to two, may equal release 1.5's, whose further digits were not kept. The placed cells grow by the 17 added less the 2 removed. Synthesis of release 1.6's RTL counts 300 cells fewer than release 1.5's; the patch found 630 registers whose next state the two syntheses built from different gates, and the counts were not compared further. The placed netlist is release 1.5's with the patch, which the equivalence check proves against the new synthesis.

Not checked
-----------

The patch's classification rests on simulation: a register whose next state changed only under patterns that the 4,096 did not reach would be left out, and sign-off's equivalence check is what proves the result. Trial 2's figures come from a build folder copied from release 1.5's, with the base's stages taken as up to date. The patch's paths were read at SS and FF only, not at TT.
