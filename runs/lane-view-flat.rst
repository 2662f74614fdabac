Flat timing against the lane's timing view
==========================================

The top is signed off with each lane as its timing view (``spmv_lane_slow.lib``, ``_typical`` and ``_fast``, written by ``write_views.tcl`` from the lane's flow SDC without driving cells), while ``scripts/flat_timing.tcl`` times both routed netlists flat with the sign-off runs' SPEF files. On the first routed top from the frozen RTL, flat timing gave hold -40.0 ps at SS (lane 0's ``part_value[59]`` into the collector's receive register), where the top's sign-off had that path met. This record finds why the two differ. Every figure below is from the routed lane (``6_final.v``, sha256 ``12a867d6``) and the routed top (``6_final.v``, sha256 ``e578ba85``), with the sign-off runs' SPEF files and the SRAMs' typical-only views, so the slacks are estimates.

Nets across the lane pins
-------------------------

Most of the gap was in the flat script. OpenSTA files the parasitics of a net under its net at the top, so the half of a net across a lane pin that the lane's SPEF gives was replaced by the top's half, read later. The pins on the other level were left without wire: the driver of every lane output and the loads of every lane input, 1,216 nets in all. The annotation report said as much (``Found 1216 partially unannotated drivers.``), and the script let it pass. The lane's output buffer on ``part_value[59]`` drove its pin capacitance alone:

::

   Cap   Slew  Delay   Time   Description
   3.7   21.1   29.3  718.7 v u_lane0/output402/Y (BUFx2_ASAP7_75t_L)       flat, before
  22.6  113.6   49.7  744.1 v u_lane0/output402/Y (BUFx2_ASAP7_75t_L)       flat, nets joined
  22.6  113.0  402.9  760.8 v u_lane0/part_value[59] (spmv_lane)            top with the view

``scripts/parasitics.tcl`` now writes each such net whole, the lane's half joined to the top's at the lane pin, and the script reads it after both levels' files and fails on any driver that is annotated in part. The same lost wire is in ``scripts/target_idle_power.py``, which reads the SPEF files in the same way and has not been changed or rerun.

The second fault of the script was its skew figure, OpenSTA's path-based setup skew, whose worst pair ends at a root clock gate. The script now judges the spread of the ``clk`` arrival over every register and memory clock pin of both levels, as described in *Roding-SpMV target scripts*, section Flat timing. The path-based figures stay in its table for information.

======  ======  ===============  ===============  ==========  =========
Mode    Corner  Setup, ps        Hold, ps         Skew, ps    Path skew
======  ======  ===============  ===============  ==========  =========
func    SS      -19.6 / -20.0    -40.0 / -11.9    297.8       600.5
func    TT      +184.2 / +180.7  -24.5 / +0.3     256.2       470.7
func    FF      +282.1 / +276.8  -21.1 / -9.7     235.9       399.0
shift   SS      +225.2 / +218.7  -40.0 / -11.9    297.8       577.2
shift   TT      +495.3 / +491.8  -24.5 / +0.3     256.2       453.5
shift   FF      +635.7 / +630.4  -21.1 / -9.7     235.9       385.2
======  ======  ===============  ===============  ==========  =========

Slack is given before and after the nets were joined (``scripts/flat_timing.tcl`` with the arguments of ``make target-flat-timing``). Skew is the new sink spread and path skew the old figure, OpenSTA's setup skew. The flat timing still fails in every scene: on the skew, on hold at SS (the partial outputs) and FF (lane 3's entry inputs), and at SS in ``func`` on setup (-20.0 ps, the collector's ``matrix_sent`` into ``u_gate_collect``, as in the top's sign-off).

Lane ports against the view
---------------------------

For the worst setup and hold path through each group of lane pins, the path was split at the boundary. The lane side is measured from the top's buffer that drives the lane's ``clk`` pin. For an output it is the clock-to-output up to the first top pin behind the lane. For an input it is the setup time (data delay from the top's driving pin into the lane, plus the flop's setup time, less the lane's clock insertion) or the hold time (the reverse). The top side is the rest, so that the slack is the top side less the lane side (setup, and hold at inputs) or the lane side less the top side (hold at outputs). The view figures come from a session that reads the top netlist with ``spmv_lane_CORNER.lib`` and the top SPEF, which reproduces its worst slack at SS (-19.9 ps setup, -5.9 ps hold). The flat figures are from ``MODE.CORNER.lane_ports.rpt`` of the same flat timing run. Both sides use the same paths, apart from the vector inputs at setup.

Lane side in ps, view / flat; the scan rows are from the ``shift`` mode, the others from ``func``:

========  =======  =====  ===============  ===============  ===============  ===============
Group     Pins     Check  Lane side        SS               TT               FF
========  =======  =====  ===============  ===============  ===============  ===============
entries   inputs   setup  setup time       -147.4 / -114.6  -116.2 / -93.5   -97.7 / -81.1
entries   inputs   hold   hold time        219.5 / 234.1    175.6 / 194.6    159.0 / 169.5
entries   outputs  setup  clock to output  558.8 / 566.4    414.8 / 420.9    332.2 / 337.7
entries   outputs  hold   clock to output  451.8 / 440.9    333.4 / 325.9    262.7 / 257.3
vector    inputs   setup  setup time       -192.7 / -134.8  -150.1 / -113.2  -125.0 / -112.2
vector    inputs   hold   hold time        228.4 / 235.9    183.1 / 191.4    158.8 / 166.5
vector    outputs  setup  clock to output  496.1 / 501.7    356.9 / 380.0    294.9 / 302.5
vector    outputs  hold   clock to output  438.3 / 423.8    320.3 / 311.8    252.3 / 245.6
partials  inputs   setup  setup time       -161.5 / -125.2  -121.0 / -96.6   -97.1 / -77.6
partials  inputs   hold   hold time        220.9 / 222.4    168.9 / 171.0    142.0 / 144.9
partials  outputs  setup  clock to output  470.4 / 476.2    347.6 / 352.5    279.1 / 283.8
partials  outputs  hold   clock to output  395.0 / 380.9    288.0 / 279.1    232.6 / 226.2
control   inputs   setup  setup time       -189.9 / -166.7  -148.8 / -132.5  -106.4 / -89.6
control   inputs   hold   hold time        245.7 / 263.3    183.7 / 196.8    152.0 / 162.7
control   outputs  setup  clock to output  519.8 / 528.2    374.7 / 381.3    296.3 / 302.1
control   outputs  hold   clock to output  472.5 / 461.7    349.2 / 319.8    259.4 / 254.3
scan      inputs   setup  setup time       276.2 / 469.8    291.5 / 456.6    301.6 / 431.0
scan      inputs   hold   hold time        165.2 / 184.1    127.4 / 141.5    108.3 / 119.6
scan      outputs  setup  clock to output  482.1 / 485.5    343.8 / 358.6    270.8 / 287.3
scan      outputs  hold   clock to output  365.2 / 352.3    266.2 / 257.4    209.6 / 203.5
========  =======  =====  ===============  ===============  ===============  ===============

The slack of the paths whose hold margin is small:

==================  =============  =============  =============
Path, hold          SS             TT             FF
==================  =============  =============  =============
partial outputs     +2.0 / -11.9   +10.1 / +1.5   +8.7 / +2.4
entry inputs        +53.8 / +38.8  +24.8 / +12.3  +0.9 / -9.7
vector inputs       +53.7 / +48.6  +22.4 / +13.4  +1.7 / -6.5
control inputs      +27.2 / +9.3   +34.6 / +21.3  +36.2 / +25.5
==================  =============  =============  =============

The scan inputs differ most (up to 194 ps of setup), on ``scan_in[11]``, whose top wire reaches lane 0 with a slew of 1.2 ns, far outside the view's tables, and with more than 3.9 us of slack in both sessions.

The top side agrees within 2.5 ps wherever both sessions find the same worst path, and differs by up to 23 ps only where the worst path ends at another register. The difference therefore lies in the lane side, and the view is optimistic in every row. Three causes were separated.

Clock-to-output for hold. A Liberty arc holds one clock-to-output table, and ``write_timing_model`` fills it from the lane's late analysis. The early analysis of the same path is shorter, because the kit gives each pin a smaller capacitance for it and the lane's clock insertion shrinks with it. On ``part_value[28]`` at SS, derates off, with 5.76 fF on the port, the lane's own OpenSTA session gives 403.2 ps late (rise) and 381.5 ps early (fall), while the view gives 398.9 ps for the fall. The view therefore gives a clock-to-output 5 to 15 ps longer for hold than the flat netlist, which is the whole hold gap of the partials (2.0 against -11.9 ps at SS). With the derates taken off in both sessions, that path still reads 65.2 ps against 50.6 ps.

Checks at the lane inputs. The view's setup and hold arcs hold the lane's clock insertion and input path at their nominal values, and the top's ``set_timing_derate`` applies to delays, not to timing checks. The flat netlist derates both, so it asks 1.5 to 19 ps more hold and 13 to 58 ps more setup of the top. With the derates taken off, ``ent_value[7]`` of lane 1 at SS reads 98.5 ps (view) against 99.7 ps (flat) for hold, and 53.8 ps against 38.8 ps with them. At FF this turns the entry and vector inputs of lane 3 from met (+0.9 and +1.7 ps) to missed (-9.7 and -6.5 ps).

Smaller terms. ``write_views.tcl`` reads the flow's ``6_final.spef``, whose extraction differs from the sign-off run's: written from the sign-off SPEF, the slow view's ``part_value[59]`` arc is 5.2 ps shorter and its minimum clock tree path 2.8 ps shorter. The view's clock pin is characterized with no input transition, while the top drives the lanes' ``clk`` pins with 18.6 to 33.2 ps at SS. An input transition of 18 ps adds 4.0 ps to the clock-to-output of ``part_value[28]`` in the lane's own session. The SDC's derates do not reach the view at all: written with and without them, the slow view is the same file.

Fix
---

Both main causes lie in what a view of one arc per pin cannot carry, so the fix belongs in the lane's port budgets, where the lane's own hold repair covers them. A session of the lane alone with ``spmv_lane.func.sdc`` and the sign-off SPEF gives the partial outputs 100.4 ps of hold slack at SS (47.9 ps at FF) against a minimum output delay of 0, while flat they miss by 11.9 ps. The collector's receive registers take their clock up to 63.5 ps after the mean of lane 0's sinks (nominal, SS), and the top's capture path and the top's part of the lane's clock carry OCV that the lane's check does not see. At FF the lane alone gives ``ent_value[55]`` 8.8 ps of hold slack and ``vec_data[26]`` 2.7 ps against a minimum input delay of 30 ps, while flat lane 3's ``ent_value[55]`` misses by 9.7 ps. The recommended change, in ``constraints/spmv_lane.flow.sdc``, ``spmv_lane.func.sdc`` and ``spmv_lane.shift.sdc``:

::

   # partials: the collector captures up to 64 ps after the lane's mean clock,
   # with OCV on its own tree, so the lane's repair holds the data that long
   set_output_delay {*}$outside -min -130 [get_ports {part_valid part_value[*]}]
   set_output_delay {*}$outside -min 0 [get_ports {lane_busy lane_error}]

   # the top's view carries no OCV on the lane's input checks
   set_input_delay {*}$outside -min 0 $west_inputs

in place of ``-min 0`` on ``$east_outputs`` and ``-min 30`` on ``$west_inputs``. The 130 ps are the lane's own slack on ``part_value[28]`` at SS (107.1 ps), the flat miss (11.9 ps) and 10 ps of margin. The 30 ps taken off the inputs are the lane's own slack on ``ent_value[55]`` at FF (8.8 ps), the flat miss (9.7 ps) and 10 ps of margin. The partial outputs keep at least 230 ps of flat setup slack at SS and the entry and vector inputs at least 800 ps, so the added delay leaves ample room. In ``write_views.tcl`` the view should be written from the lane sign-off run's SPEF of its corner and with the transition of the top's clock at the lanes' ``clk`` pins set on ``clk`` (``set_input_transition``), which removes the smaller terms. Neither change has been made or run here.

Skew
----

The sink skew misses the limit in every mode and corner. At SS in ``func`` the earliest sinks are the row-length queue's macro (509.6 ps) and its flops (from 547.6 ps), and the latest the register port's core flops (``u_regport/u_core/access_wdata``, up to 807.4 ps). The lanes' own sinks span 629.3 to 712.0 ps, and the mean of the top's sinks is 663.5 ps, so the spread lies in the top's tree.

Not run
-------

The recommended constraint and view changes were not applied, and the lane and top were not rebuilt. The view sessions are not a committed script: they read the top netlist with ``spmv_lane_CORNER.lib`` in place of the lane netlist and the top SPEF as ``flat_timing.tcl`` does, and ran ``report_checks -through`` on each group of lane pins, in both modes at SS, TT and FF. The lane-alone sessions that separate the causes were run at SS only, and the lane's own hold slack at SS and FF. Flat timing was not run on the top that the main build is rebuilding at the time of writing.
