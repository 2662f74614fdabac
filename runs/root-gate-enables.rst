Root-gate enables from flops
============================

The first top routed from the frozen RTL missed setup by 19.9 ps at SS on 12 endpoints, all into ``u_gate_collect/u_icg/ENA`` from the collector's ``matrix_sent`` flag. The gate stands beside the clock root and took its clock at 0.26 ns, while ``matrix_sent`` took its clock at 0.72 ns, so the collector's busy logic and the OR tree of the gate control had about 0.8 ns.

Every root gate's enable is now the output of a flop in ``spmv_gate_ctrl`` with no logic after it. Each flop takes, at an edge, the enable that the frozen RTL computed after that edge, built from the next values of its terms, which the units now export. The change, its terms and the tests run on it are recorded in *RTL freeze*, and the gating is described in the plan's clock-gating section. ``tests/gating`` runs every bench run on the frozen and the new RTL side by side and fails on a port that differs, on a gate that closes on an edge that the frozen gate passes, and on a gate open in the workload's idle phase.

================================================  ==============================  ==============================
Figure                                            frozen RTL, routed top          flopped enables, routed top
================================================  ==============================  ==============================
setup WNS at SS, whole sign-off run               -19.9 ps, 12 endpoints, all     -5.4 ps, 1 endpoint, in the
                                                  into ``u_gate_collect``         collector's sum (``u_csum``)
bench runs, throughput                            11 of 11, 4,000 per 1,000       11 of 11, 4,000 per 1,000
gates enabled in the idle phase                   0%                              0%
vector broadcast's gate enabled under load        70.00%                          81.13%
================================================  ==============================  ==============================

The routed figures are the sign-off runs of the tops at 06bcb6a and at f2b116f with the ECO. The two flops of the input buffer's and the vector broadcast's gates take the stream's accept and so keep the input registers' clock, not the early branch. Two terms keep a gate open longer than before under load, never in idle, as listed in *RTL freeze*.
