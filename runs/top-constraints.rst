Top constraint fixes
====================

Once the clock tree was built, the ports of the top took their delays from the mean arrival of the flops, about 720 ps after the ``clk`` pin at the slow corner. Three faults of the top's constraints then showed in the tree's repair, and none of them was a fault of the layout.

``scan_en`` at one core cycle
-----------------------------

The flow's constraints leave ``scan_en`` free, so that shift paths get hold repair. Its 350 ps now counted from the mean arrival, and it reached the root gates and the ``reg_clk`` clock gates within one core cycle::

       0* | ... | -627.896 | ... |   2218 | u_regport/u_host/_200_/SE

``scan_en`` only changes ahead of a shift, whose period is eight core cycles, so the flow's constraints give its paths a multicycle of 8 for setup and 7 for hold. The first try set the hold multiplier on the launch clock, which for the ``reg_clk`` endpoints moved the hold edge 60 ns away (``-60702.285`` on ``request_addr[2]/SE``). Both multipliers now count on the capture clock (``-end``).

Chain 7 on the wrong clock
--------------------------

Chain 7 holds the ``reg_clk`` flops alone, but ``scan_in[7]`` and ``scan_out[7]`` counted from ``clk`` and crossed into ``reg_clk`` in 1.25 ns (``-359.714`` on ``request_wdata[21]/SI``). Both ports now count from ``reg_clk`` in the flow and functional constraints.

Scan ports across the die
-------------------------

The scan ports stand on the north edge and lane 0 at the south, 400 um away, and the lanes' timing views time their ``scan_in`` and ``scan_out`` pins against ``clk`` whatever ``scan_en`` holds::

    VIOL  -186.4 u_lane0/scan_out[7] -> scan_out[15]
    VIOL  -185.1 scan_in[15] -> u_lane0/scan_in[7]

In the functional mode ``scan_en`` is 0 and no scan flop takes its scan input, so the functional constraints have false paths from ``scan_in`` and to ``scan_out``. The flow's constraints give the scan ports the shift rate (a multicycle of 8) instead, which keeps them timed. The shift mode times them at 10 ns as before.

Results
-------

====================================  ==========================  ==========================
Item                                  Before                      After
====================================  ==========================  ==========================
``scan_en`` paths, flow               \-628 ps                    eight cycles, met
chain 7 ports                         \-360 ps                    met
lane scan pins at global route        \-186 ps                    false in ``func``, met in ``shift``
====================================  ==========================  ==========================

A slip in the rework left ``scan_out[8]`` to ``scan_out[39]`` without output delays for one run, which showed as ``-519.601`` on ``scan_out[10]`` and was mended before the final build.
