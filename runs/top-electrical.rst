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

The class is still open. The two worst pins, ``wire3379/A`` (486 ps) and ``wire3361/A`` (376 ps), are repair buffers south of lane 3 fed straight from ``scan_in[18]`` and ``scan_in[30]`` on the north edge: the port buffers that the script had placed at the pins were replaced by the resizer's buffers at the far end. Most of the other pins are the 119 loads of one row-length queue net behind a BUFx10 (348 ps), which global routing estimated under the split threshold. Port buffers fixed in place, and a split threshold set from the sign-off slews, are the next step; neither was run.
