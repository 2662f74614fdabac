Top slews
=========

The top's whole sign-off run at 06bcb6a read 38 pins at SS, 20 at TT and 16 at FF over the 320 ps Liberty slew limit, up to 516 ps. The worst were port buffers of the north scan inputs: the placer had pulled each buffer of ``scan_in[26..38]`` to its one load, a lane's scan input on the lane's south edge, so the port's driver drove 106 um of M7 across lane 3 (``input1375/A 0.515715``). Lane outputs drove long wires the same way (``place6050/A 0.461905``, lane 0's scan output, 98 um).

Three changes went into the top at f2b116f:

- ``flow/top/port_buffers.tcl`` moves every port buffer back beside its pin after global placement (725) and puts a buffer beside each lane output whose loads lie over 20 um away (253), so that repair can size and split the long wire;
- the top's repairs aim 20% under the limit (``SLEW_MARGIN = 20``);
- at global routing nets whose loads read over 240 ps are split into groups behind buffers of their own, as in the lane (19 buffers; 34 pins still read over 320 ps there).

=============================  ====================  ====================
Figure                         06bcb6a               f2b116f with the ECO
=============================  ====================  ====================
pins over 320 ps, SS/TT/FF     38 / 20 / 16          53 / 35 / 52
worst                          516 ps                486 ps
=============================  ====================  ====================

The two worst pins, ``wire3379/A`` (486 ps) and ``wire3361/A`` (376 ps), are repair buffers south of lane 3 fed straight from ``scan_in[18]`` and ``scan_in[30]`` on the north edge. The top's global placement log shows the cause: its timing-driven repair took those ports' buffers out and left a BUFx16f at the far end (``wire3379`` stood there in ``3_3_place_gp.odb`` already), so ``port_buffers.tcl`` found no port buffer to move. Most of the other pins are the 119 loads of one row-length queue net behind a BUFx10 (348 ps), which global routing estimated under the split threshold. The rest are long single-load nets across a lane behind small buffers (BUFx2 to BUFx4f over 97 to 147 um) and the register port's tree along the south margin.

The flow's own extraction of the routed top reads the same slews as sign-off's (486.3 ps at ``wire3379/A``, 53 pins over at the slow corner), so the fix went where the routed wires are known:

- ``flow/top/port_buffers.tcl`` also buffers every input port, the clock ports aside, whose nearest load lies over 20 um from its pin (75 ports on that top's placement);
- the ECO (*Top ECO*) strengthens the drivers of data pins over 95% of the limit, buffers ports that drive such pins, and splits the nets still slow; clock pins over 54 ps get stronger drivers and, where that is not enough, a split in two.

Sign-off's clock slew limit is 60 ps at TT; the register port's leaf net ``net6601`` (20 flops over 50 by 34 um behind ``wire6610``) read 121 ps there and 121.4 ps at SS on sign-off's SPEF, so the wire sets it and the ECO judges clock pins at the slow corner.

The release build at d902eda read 8 pins over the limit at every corner (53, 35 and 52 at f2b116f):

.. code-block:: text

   wire3383/A                              0.320000    0.496965   -0.176965 (VIOLATED)
   wire3370/A                              0.320000    0.479547   -0.159547 (VIOLATED)
   wire3378/A                              0.320000    0.432769   -0.112769 (VIOLATED)
   wire3374/A                              0.320000    0.427376   -0.107376 (VIOLATED)
   place6143/A                             0.320000    0.399647   -0.079647 (VIOLATED)
   place6139/A                             0.320000    0.382502   -0.062502 (VIOLATED)
   wire6598/A                              0.320000    0.370530   -0.050530 (VIOLATED)
   wire3372/A                              0.320000    0.331285   -0.011285 (VIOLATED)

The row-length queue's nets and the register port's tree are clear. Every pin left is the far end of a wire of about 100 um across a lane, where no buffer can stand: the north scan inputs, now driven by buffers at their pins (``portin_50`` into ``wire3383``), and two lane outputs into the channel above. The ECO's stronger drivers did not help these, and made some worse: a repair buffer at the far end is itself the driver of slow pins, so it grew too (``wire3383`` to BUFx24), and its larger input loaded the same resistive wire. The class stays open. A wider rule on those nets, a smaller buffer at their far end, or the scan ports of lane 3 moved to its south channel would address the cause; none was run.
