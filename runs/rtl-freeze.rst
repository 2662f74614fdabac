RTL freeze
==========

The RTL is frozen at commit 0a1aaa6 ("Take the top's stream input registers ahead of the root gates and drop the fmul's constant stage-5 bit"). Every layout in this folder from the rebuilt lane on is built from it. After the freeze, a change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit.

The last two changes before the freeze each came from a run:

========================================  ===============================================  ==========================================
Change                                    Report that called for it                        Result after it
========================================  ===============================================  ==========================================
bit 101 of the multiplier's first         lane sign-off, rtl: 4 of 3,258 registers differ  lane sign-off, rtl passes (10,081 compare
stage-5 row taken as the constant 1       (``s6_carry[50:51]``, ``s6_sum[49:50]``)          points, 4 on random cycles)
stream input registers ahead of the       top clock tree: setup -168 ps at SS on the        top clock tree: setup +2.2 ps at SS
input buffer's and the vector             gating checks of ``u_gate_inbuf`` and
broadcast's root gates                    ``u_gate_vecload``
========================================  ===============================================  ==========================================

At the freeze both benches pass with all eleven runs, coverage is 99.5% of lines and 99.4% of branches in the lane and 99.2% and 99.2% at the top, and the mutants caught are 27 of 30 and 19 of 20 in the lane and 29 of 30 and 17 of 20 at the top (``signoff run --only lock,design,coverage,mutants``). The survivors are listed in *Roding-SpMV verification*.
