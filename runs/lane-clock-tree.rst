Lane clock tree: memory clock pins and clock slew
=================================================

The lane's tree was built on the placed database with BUFx12 (LVT) buffers and clock wires estimated on M5. The clock-pin slew limit is 60 ps at the typical corner. Each variant below was built and timed in the same way, with placement parasitics, and the slew was read at every input pin of the tree at the typical corner.

Memory clock pins on the leaves
-------------------------------

The tree builder puts the memories on a tree of their own, so their clock pins were taken off the net before the build and joined to the nearest leaf net after it. Two window banks of the north pair fell on the same leaf:

::

   cts: u_window/u_bank1/u_macro/clk on clknet_leaf_13_clk_regs, 10.0 um from its driver
   cts: u_window/u_bank3/u_macro/clk on clknet_leaf_13_clk_regs, 15.6 um from its driver
   54.876904 {u_window/write_data[125]$_DFF_P_/CLK}
   54.620728 clkbuf_leaf_13_clk_regs/A

Two memory clock pins of 25 fF each on one leaf took its flops to 54.9 ps before routing. Each memory clock pin now gets a BUFx12 of its own. Placed at the memory's pin, the buffer lengthened the net above the leaves instead and raised that net's slew to 72 ps. Placed beside the nearest leaf buffer and fed from the same net, it left the net as it was (63.5 ps).

Long branches of the register tree
----------------------------------

The worst slew was then at the inputs of the leaf buffers in the channel between the window banks. Their net starts at a level-two buffer in the gap between the east banks, at (45.5, 45.6) um, and runs around the banks to leaves at x = 21 to 24 um and y = 54 to 86 um. That is a wire problem, and the slew is nearly the same at every corner (69 ps slow, 63.5 ps typical).

Tighter clusters and buffers along the tree's own segments were tried first, since both keep the tree balanced. Neither reached the channel's branch. ``repair_clock_nets -max_wire_length 40`` after the tree splits every clock wire longer than 40 um, and is now part of ``cts_post.tcl``.

=============================================  ==========  =============  ===============  ============
Variant                                        Slew, TT    Latency, SS    Hold buffers     Setup WNS
=============================================  ==========  =============  ===============  ============
memory pins on the nearest leaf                54.9 ps     248 to 317 ps  2,944            +192 ps
own buffer at each memory pin                  71.9 ps     248 to 303 ps  2,921            +193 ps
own buffer beside the nearest leaf buffer      63.5 ps     248 to 305 ps  2,936            +193 ps
and clusters of 20 sinks, 25 um                71.2 ps     248 to 309 ps  2,871            +197 ps
and ``CTS_BUF_DISTANCE`` = 20                  60.3 ps     271 to 323 ps  2,738            +201 ps
and clock wires split at 40 um                 42.3 ps     250 to 324 ps  2,777            +192 ps
=============================================  ==========  =============  ===============  ============

The hold buffers are those of the repair after the tree, with 12 ps of margin. The latency is the spread over all register and memory clock pins at the slow corner. The split wires add up to 20 ps on the branches that they cut, which the hold repair absorbs.

After routing, sign-off read 35.8 ps of clock-pin slew at the typical corner and 19.9 ps of port-register skew at the slow corner, against 60 ps and 62.5 ps. A ``set_max_transition -clock_path`` ahead of the build was also tried and changed nothing, because the builder's own repair read no violation. It is not used.
