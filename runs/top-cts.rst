Top clock tree against the lanes
================================

The first clock tree of ``spmv_top`` was built on the placed top with lane views taken from a routed lane. It failed in hold repair, and the runs below on that database set the clock tree settings and constraints that the final build uses.

Root gates moved away from the root
-----------------------------------

The tree builder moved every clock gate with more than one sink to the middle of its sinks. The root gates of the input buffer and the distributor ended in the west strip, up to 180 um from the ``clk`` pin, and the tree between them and their fence was rebuilt by detailed placement::

    max displacement          198.3 u
      855.9 setup skew
    [INFO RSZ-0032] Inserted 8731 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The pre-tree hook of the top (``flow/top/cts_pre.tcl``) now sets the nine root gates FIRM before the tree is built. The same hook puts repeaters every 40 um on the net from each lane gate to its lane, because the builder skips a net with one sink and the gate drove up to 200 um alone, with 530 ps of slew at the lane's ``clk`` pin.

Wire repair after the balancing
-------------------------------

With the gates fixed, the builder balanced the gated trees and the lanes by the insertion delay of the lane view. The shared post-tree step then repaired clock wires over 40 um (``Inserted 214 buffers in 98 nets``) after that balancing, and the flops spread again by about 100 ps. The top's post-tree hook skips that one repair and keeps the builder's own, at its default length.

Root registers and lanes out of line
------------------------------------

The builder still put the registers on the root net (gate control and reset stages) 83 ps after the mean of the flops, which failed hold by 230 ps into the gate control, and each lane's flops (its pin plus the mean of the view's insertion delays) 20 to 47 ps before it. The post-tree hook removes delay buffers ahead of the root registers, and adds buffers behind each lane gate, until each group is within 15 ps of the mean::

    cts: root registers 83.4 ps after the flops' mean 718.6, now -6.4
    cts: u_lane0 flops 42.7 ps before the top's mean, now -2.2 after 2 buffers
    cts: u_lane1 flops 47.3 ps before the top's mean, now 2.4 after 2 buffers

Results
-------

=======================================  ============  ============  ===========  ========
Run                                      Hold buffers  Setup WNS ps  Hold WNS ps  Result
=======================================  ============  ============  ===========  ========
root gates free, shared wire repair      8731          \-411          \-171         RSZ-0060
gates fixed, lane repeaters              8732          \-324          \-310         RSZ-0060
shared wire repair skipped               8682          \-283          \-59738       RSZ-0060
scan port constraints reworked           8682          \-520          \-333         RSZ-0060
root registers and lanes aligned         6076          \-155          5            done
final lane views, final build            4061          \-168          5            done
=======================================  ============  ============  ===========  ========

Slack is after the tree's repair, at the slow corner for setup and the fast one for hold. The setup figures of the first four runs are mostly faults of the flow constraints, which are in *Top constraint fixes*. The slow-corner slack that remains is the clock gating check of the input buffer's and the vector broadcast's root gates, whose enables take ``s_nz_tvalid`` and ``s_vec_tvalid`` straight from the ports (see *Top routing*).

The figures are those of the flow's own timer, with the clock wires of the tree estimated on M5. The macros' clock pins hang on the register tree as in the lane, and the input buffer's memories came out up to 140 ps after the flops around them at the fast corner, which hold repair covers.
