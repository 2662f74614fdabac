Placement of both levels at 1.25 ns
===================================

Both levels were placed on their designed floorplans, and timed at the slow corner with placement parasitics and ideal clocks. The SRAM views are typical only, so the figures are estimates.

=====  =============  ==============  ========  ==========================================================
Level  Setup WNS, SS  Hold WNS, FF    TNS       Worst path
=====  =============  ==============  ========  ==========================================================
lane   +224 ps        -12 ps          0         accumulator sum to the retire leading-zero count
top    +110 ps        -13 ps          0         collector share register to the row sum's first stage
=====  =============  ==============  ========  ==========================================================

The hold misses at the fast corner are the 50 ps hold of the SRAM input pins and are left to the repair after the clock tree.

The top's figure is with its functional SDC. The flow's own SDC first timed ``scan_en`` at the functional period with the scan ports' 625 ps of input delay, and read -89.2 ps on the paths from ``scan_en`` to 7,500 scan-enable pins across the 447 um die:

::

   u_inbuf                              -89.2      232  scan_en -> u_inbuf/in_data[150]$_DFFE_PP_/SE
   u_collect                            -76.4       42  scan_en -> u_collect/sum_side[31]$_SDFFCE_PN1P_/SE

``scan_en`` is static in functional operation and has 5 ns in shift, so the flow SDC now gives it 350 ps of input delay, as in the lane, and no multicycle path.

The lane die is 140.94 x 93.96 um (core 137.70 x 91.80 um, 51.9% at the start). The top, sized from the lane's abstract, is 216.00 x 432.00 um, with channels of 11.88 um between the lanes (``scripts/target_floorplan_top.py``).
