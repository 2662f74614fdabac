Roding-SpMV integration notes
=============================

The engine is delivered as the hardened block ``spmv_top``, which contains four copies of the hardened partition ``spmv_lane``. The accelerator places 32 engines beside its HBM stacks. This document gives what the chip level needs to place, feed, clock and time one engine. The ports are listed in *Roding-SpMV interface*.

Hand-off views
--------------

The Makefile builds every view from the repository. None of them is committed.

===========  ==================================================  ======================================
View         Lane                                                Top
===========  ==================================================  ======================================
GDS          ``build/lane/results/asap7/spmv_lane/base/6_final.gds``  ``build/top/results/asap7/spmv_top/base/6_final.gds``
LEF          abstract from the final lane                        abstract from the final top
Liberty      slow, typical and fast, each written alone          slow, typical and fast, each written alone
netlist      ``6_final.v``                                       ``6_final.v``
SPEF         from the sign-off run, one per corner               from the sign-off run, one per corner
SDC          ``constraints/spmv_lane.func.sdc``, ``.shift.sdc``  ``constraints/spmv_top.func.sdc``, ``.shift.sdc``
===========  ==================================================  ======================================

Each timing view is written in an OpenROAD session that loads one corner only, from an SDC without ``set_driving_cell``. With several corners loaded, the fast view takes the slow clock-to-output delays, and that hides hold misses at the level above. The SRAM models are typical only, so every timing figure that rests on a macro is an estimate.

Floorplan and pins
------------------

The top is 216.00 x 432.00 um (2:1). The nonzero and vector-load streams enter on the west edge, with record slot j beside lane j and the vector load at mid-height. The results, ``clk`` and ``rst_n`` are on the east edge at mid-height, the register port on the south edge and the scan port on the north edge. Signals use M1 to M7, and M8 and M9 carry power only.

Power
-----

The static IR-drop limit of 2.5% per rail is shared as 0.8% inside each lane and 1.7% in the top. The top is fed from bumps on its M9 straps, in a 50 um array for each rail, centred on the die with VSS offset from VDD by 25 um in both directions. The flow writes the bump positions it used to ``power_sources.toml`` beside the top's database, in the form that the sign-off configuration reads. The lanes are fed where the top's M7 straps cross their M6 straps. At full load the macros draw 194 mW, about 7 W/mm2 over the window column, so the chip's bump map must keep that array over the engine.

Clocks and resets
-----------------

``clk`` (1.25 ns) and ``reg_clk`` (10 ns) are asynchronous. The engine's clock tree starts at its ``clk`` pin, where the root gates of the lanes and units stand. The chip's tree must reach the ``clk`` pins of all engines that share data paths with the usual skew budget. ``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released inside, and each must stay low for its minimum length (16 ``clk`` cycles and 4 ``reg_clk`` cycles).

Data handling
-------------

A matrix wider than one window gives one partial result per row and window pass, each with the row's index. The receiving DMA adds the results of one index across the passes of a matrix and ends the matrix at the result beat with ``m_res_tlast``. The sum inside one pass is the fixed-order sum of the plan's Arithmetic section, so the same stream always gives the same bits. A host that feeds both input streams from one ordered queue must keep the two ordering rules of *Roding-SpMV interface*, section Streams.

Scan
----

The engine has 40 scan chains: 0 to 7 in the top, with the ``reg_clk`` flops alone on chain 7, and 8k+8 to 8k+15 in lane k. The chains invert, because ASAP7's scan flop has only an inverting output. The order of each chain is written by the flow to ``build/lane/scan_chains.txt`` and ``build/top/scan_chains.txt``. Flops with an asynchronous reset (the synchronizers and the register port's ``reg_clk`` control) are not scanned.
