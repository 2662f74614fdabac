First synthesis and the lane FIFO depth
=======================================

The lane was synthesized with the flow's settings (hierarchical Yosys, LVT first, SLVT allowed, clock gates inferred) at several entry FIFO depths, and the depth was set to the one that comes nearest the plan's estimate of 26,000 cells per lane. The RTL changed between the first two sweeps, so each row is one RTL version.

============================  ========  ========  ========  ========
RTL version                   depth 6   depth 8   depth 14  depth 16
============================  ========  ========  ========  ========
first synthesis               29,120    29,692    not run   31,554
after the arithmetic landed   23,841    24,585    25,217    26,138
============================  ========  ========  ========  ========

``LANE_FIFO_DEPTH`` is 16, about 250 cells an entry. The lane's synthesis report (``synth_stat.txt``) then gives, by module:

==========================  ======
Module                      Cells
==========================  ======
``u_math/u_fmul``           11,157
``u_math/u_acc``             5,041
``u_math/u_retire``          4,346
``u_entry``                  3,973
``u_window``                 1,235
``u_partial_buffer``           341
lane top                        39
macros                           5
total                       26,138
==========================  ======

The top's first synthesis gave 32,586 instances with the lanes as black boxes, against the plan's estimate of 14,000. It is not padded or cut. The collector's receive buffers (4 x 8 partials of 64 bits, 2,048 flops) and the row sum's four exact 125-bit alignment shifters (about 11,000 cells) make up most of the difference. The locked size bar (1.5 times 28,000) still holds.

The synthesized lane holds 32.3% SLVT instances, and placement repair brings it to 26.2% (``scripts/target_slvt.py``), under the limit of 32%.
