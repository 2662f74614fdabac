Top ECO
=======

The last misses of a routed top are fixed on its routed database by ``make top-eco`` (``flow/scripts/eco.tcl``), which ``make signoff``, the sign-off configuration, the views and the target scripts read. The steps and their margins are in the flow manual (*Flow of the top*, section ECO).

First form: buffers, all cells free
-----------------------------------

The first form added delay buffers at each pin under 5 ps of hold, legalised them and routed their nets again. On the top routed in the third session (setup -19.9 ps at SS, hold -6.4 ps at FF in sign-off), its 80 hold buffers moved 160 cells in legalisation. Their nets, scan enable among them, were routed again in full: detailed routing stopped on a pin without an access point (``[ERROR DRT-1231] Pin u_dist/current_value\[0\]\[18\]$_DFFE_PP_/SE does not have access point``), and after that net's wires were removed too it stood at 7,385 violations in its first pass. That form was dropped.

Second form: threshold-voltage swaps only
-----------------------------------------

The second form changed only threshold-voltage flavours, which keep each cell's footprint, pins and wires. On the top at f2b116f it took setup from -36.0 to -5.4 ps at SS and hold from -31.9 to -17.5 ps at FF on the flow's extraction (760 cells slower, 27 faster), and sign-off then read setup -5.4 ps, hold -18.6 ps at FF on 122 endpoints and 53 slews over the limit at SS (*Runs*). The hold misses left were on paths whose cells were all of the slowest flavour already: for example ``u_vecload/port_valid`` to the gate control's ``reset_count[1]/SI``, through five BUFx2 of RVT, with its capture clock 110 ps after its launch.

Third form: slews, swaps, sizes and delay buffers, in two rounds
----------------------------------------------------------------

The flow's own extraction of that top read the same slews as sign-off's (``wire3379/A`` 486.3 ps in both, 53 pins over at the slow corner), so the ECO judges slews on it as well as timing. The third form strengthens the drivers of slow clock and data pins, splits the nets that stay slow, swaps flavours and drive strengths, and puts delay buffers on the hold misses that swaps cannot mend. The new and resized cells are legalised with every other cell locked, keeping a site free on each side.

Detailed routing with the old wires kept worked through the whole design (its first pass read 1,103 violations at 20%, as the first routing had read 1,237) and stopped twice at the same point on ``u_collect/g_lane\[2\].u_receive/entry\[35\]$_DFFE_PP_/SE`` (DRT-1231). That pin's net, a scan enable branch of 54 loads, had no changed cell on it, and no cell within 6 um of the flop had changed. Detailed routing now starts again from the global routes of every net.

The edit steps of the script at commit 7043336 (one round, data slews at 95% of the limit, split groups of 24) on the top at f2b116f, with the flow's extraction read for both corners (``eco`` lines of its log; that run stopped after legalisation):

===================================  ==========================================================
Step                                 Result
===================================  ==========================================================
clock pins over 54 ps                19 drivers; 51 resized, 6 nets split in two (12 buffers);
                                     10 drivers left, of macro clock pins with one to three loads
data pins over 304 ps                46 drivers; 78 resized, 5 port buffers, 2 nets split
                                     (10 buffers); 25 pins left between 304 and 320 ps
setup after the slew steps           -19.2 ps at SS
flavour swaps                        812 slower for hold, 12 faster for setup
larger drives                        2 cells; setup +2.9 ps at SS
hold buffers                         217 pins under 5 ps, 251 BUFx2; none left under 0 ps
legalisation                         340 cells new or resized, 52,316 locked, largest move 13.6 um
===================================  ==========================================================

The flow's timer then read one miss that sign-off does not: hold -14.0 ps at the fast corner on the output ``s_vec_tready``, which sign-off read at +1.6 ps on the same top; output ports get no hold buffers.

That trial was routed again (46 minutes on eight threads, no violation left) with the script before its larger-drive step. Sign-off's slack and electrical checks on the result (``signoff run --only slack,electrical,clocks`` on a copy of the configuration that names the trial's files):

=========================  =========================  =========================
Figure                     before the ECO (swaps)     after the trial, routed
=========================  =========================  =========================
setup at SS                -5.4 ps, 1 endpoint        -9.5 ps, 1 endpoint
hold at FF                 -18.6 ps, 122 endpoints    -8.9 ps, 208 endpoints
hold at TT                 -9.5 ps, 8 endpoints       -4.4 ps, 1 endpoint
slews over 320 ps at SS    53, up to 486 ps           45, up to 447 ps
=========================  =========================  =========================

The new routes moved the parasitics that the edits had been timed on, so the misses moved too: the worst hold miss halved while more endpoints fell just under zero, and the worst slews are now the north scan inputs' long wires into their BUFx16f repair buffers (``wire3372/A`` 447 ps, fed by the ECO's BUFx6f port buffer over 110 um), and the row-length queue's split groups of 24 loads behind BUFx6f (331 to 343 ps). The ECO therefore got a second round on the routed result that changes no footprint (flavour swaps, and faster flavours for drivers of slow pins), and its first round splits into groups of 12 behind BUFx12f, aims at 90% of the slew limit and mends hold to 10 ps (at 15 ps its flavour swaps alone ran over 12 minutes; at 10 ps its edits took 7 minutes: 1,605 cells slower, 511 hold buffers, 624 cells new or resized, largest move 16.6 um). The second round, run on that trial's routed result as a trial of its own, left setup met at every corner, hold -7.8 ps at FF on 51 endpoints (the input buffer's stream registers into its SRAMs' write data) and 21 slews over the limit at SS, up to 440 ps on the same north scan inputs (``signoff run --only slack,electrical,clocks``). The release's own figures are in *Release 1.0*.

The release
-----------

In the release build at d902eda (``make signoff``), on the flow's extraction (``eco`` lines of each round's log):

=================================  ==========================================================
Step                               Result
=================================  ==========================================================
routed top, before the ECO         setup -40.0 ps at SS, hold -15.2 ps at FF
first round: clock pins            59 drivers resized, 18 split buffers
first round: data pins             154 drivers resized; 37 pins left between 288 and 320 ps
first round: swaps and sizes       1,376 slower for hold, 27 faster and 3 larger for setup
first round: hold buffers          336 pins under 10 ps, 463 BUFx2
first round: legalisation          578 cells new or resized, 51,963 locked, largest move 27.7 um
first round, routed again          setup +3.5 ps at SS, hold -11.5 ps at FF
second round                       35 faster drivers of slow pins, 45 slower for hold;
                                   setup +3.5 ps at SS, hold -1.5 ps at FF
=================================  ==========================================================

The first round took 51 minutes, most of them in detailed routing on eight threads, and the second 3 minutes. Sign-off then read setup met at every corner, hold -1.5 ps at FF on one endpoint, output hold -42.7 ps at SS in shift mode on ``scan_out[7]``, and 8 slews over the limit at every corner, up to 497 ps (*Release 1.0*). The output hold in shift is a path that the ECO does not time: the flow's SDC holds the scan outputs with multicycles, and neither round reads the shift mode's SDC.

Release 1.1
-----------

Release 1.1 (commit c53b1df) adds two steps to the first round, after the clock drivers: the port registers are levelled by delay buffers (``flow/top/port_level.tcl``), and a data net still slow after the stronger drivers and splits gets a repeater halfway along (*Routing over the lanes*). The first round aims 15 ps over hold. On the top routed over the lanes, on the flow's extraction (``eco`` lines of each round's log):

=================================  ==========================================================
Step                               Result
=================================  ==========================================================
routed top, before the ECO         setup -35.5 ps at SS, hold -10.6 ps at FF, 6 pins over
                                   320 ps of slew
first round: clock pins            55 drivers resized, 18 split buffers; 11 drivers left,
                                   10 of them of SRAM clock pins
first round: port registers        650 flops from 490.3 to 700.5 ps at SS (mean 652.8), to
                                   639.1 to 700.5 ps (mean 666.6) with 32 delay buffers on
                                   23 clock nets; none held back by its setup slack
first round: data pins             27 drivers resized, 4 repeaters; 1 pin left over 288 ps
first round: swaps and sizes       3,766 slower for hold, none faster or larger for setup
first round: hold buffers          414 pins under 15 ps, 462 BUFx2
first round: legalisation          558 cells new or resized, 51,177 locked
first round, routed again          setup -2.8 ps at SS, hold -14.7 ps at FF
second round                       23 slower for hold, 2 faster for setup;
                                   setup +6.1 ps at SS, hold -5.9 ps at FF
=================================  ==========================================================

Before its new routing the first round stood at setup +2.6 ps at SS and hold +13.9 ps at FF; the routing moved hold by 28.6 ps at the worst endpoint, more than in release 1.0 (21.5 ps). Sign-off then read hold -5.9 ps at FF on 2 endpoints, both as the flow's extraction did, setup met at every corner, and no slew or clock-pin slew over its limit (*Release 1.1*).

Second round: repeated swaps and clock steps
--------------------------------------------

Release 1.1's two endpoints under hold at FF had different causes (sign-off's FF timing and the second round's own report agreed to 0.1 ps):

- ``u_gate_ctrl/unit_enable[0]`` (-1.3 ps), from ``s_nz_tvalid``: the second round takes each cell of a path one flavour slower in a single pass, which took the path's ``OR4x1`` and ``AND3x1`` from SL to L only. With the ``OR4x1`` at R, a probe read +6.1 ps at the pin.
- ``u_vecload/tready_q`` (-5.9 ps), from ``u_vecload/swapped_seen[2]``: every cell of the data path was already R, the slowest flavour. The capture clock comes through seven of the port levelling's BUFx12 in a row, which clock this flop alone and take 108 ps at FF after a 16.1 ps wire from the leaf buffer.

The second round now repeats its passes of hold swaps until one changes nothing, and for an endpoint still under the margin steps the buffers and inverters on its capture clock, from the flop back, to a faster flavour, and those on its launching flop's clock to a slower one (``flow/scripts/eco.tcl``). A cell is taken only while it clocks at most 16 registers and no clock gate or macro. A step stays only if the endpoint gains, the worst setup and hold slack over all paths do not fall under zero (or what they were), every pin of the registers that the cell clocks keeps its hold over the margin and its setup over the setup margin plus 10 ps (or what it had), and no port register among them moves further from the port registers' mean than it was or than 25 ps, at each corner (``flow/top/port_registers.tcl``). The first round, whose delay buffers follow its swaps, is unchanged.

The timer's running worst slack (``sta::worst_slack``) went stale once a clock buffer's flavour changed: on the trial below it read -1162.7 ps of setup after ``wire6619`` stepped to L, where ``report_checks`` in the same session and a fresh load of the result read +6.1 ps. The clock steps and the ECO's slack lines (``eco ... wns``) therefore take the worst slack from the paths (``find_timing_paths``, one path per group), and count the endpoints under zero.

On release 1.1's first-round result (``eco1/6_final.odb`` and its SPEF), the new second round gave, by its own report (``6_eco.log``):

=================================  ==========================================================
Step                               Result
=================================  ==========================================================
first round, routed again          setup -2.8 ps at SS, hold -14.7 ps at FF, 8 endpoints
                                   under zero
swaps for hold                     24 slower in 3 passes; hold -5.9 ps at FF, 1 endpoint
swaps for setup                    2 faster; setup +6.1 ps at SS
clock steps                        15 cells a flavour faster or slower for 5 endpoints;
                                   ``tready_q`` at +6.2 ps
second round, end                  setup +6.1 ps at SS, hold +15.2 ps at SS and +5.4 ps at
                                   FF, no endpoint under zero
=================================  ==========================================================
