Top ECO by threshold-voltage swaps
==================================

The last misses of a routed top are fixed on its routed database by ``make top-eco`` (``flow/scripts/eco.tcl``), which the sign-off configuration, the views and the target scripts read.

The first form of the script added delay buffers at each pin under 5 ps of hold, legalised them and routed their nets again. On the top routed in the last session (setup -19.9 ps at SS, hold -6.4 ps at FF in sign-off), its 80 hold buffers moved 160 cells in legalisation. Their nets, scan enable among them, were routed again in full: detailed routing stopped on a pin without an access point (``[ERROR DRT-1231] Pin u_dist/current_value\[0\]\[18\]$_DFFE_PP_/SE does not have access point``), and after that net's wires were removed too it stood at 7,385 violations in its first pass. That form was dropped.

The script now changes only threshold-voltage flavours, which keep each cell's footprint, pins and wires. On the same top, with its own extracted parasitics read for both corners:

=======================  ====================  ====================
Figure                   routed                after the ECO
=======================  ====================  ====================
setup WNS at SS          -19.9 ps (79.0 TNS)   +1.1 ps
hold WNS at SS           -8.6 ps               +2.8 ps
hold WNS at FF           -6.4 ps               +4.1 ps
cells swapped            n/a                   114 slower, 14 faster
=======================  ====================  ====================

The final report and GDS steps of the variant then took 1.5 minutes. This trial ran on the flow's extraction, not sign-off's; the sign-off figures of the present top are in *Runs*.
