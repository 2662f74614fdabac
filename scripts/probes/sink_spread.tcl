# clk arrival at the top's registers and memories against the lanes' flops
# (each lane's clk pin plus its timing view's insertion delay), at SS and FF,
# as an estimate of the flat sink spread that scripts/flat_timing.tcl
# measures. Run in the flow on a saved stage:
#   make -C build/top -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/top/config.mk \
#     WORK_HOME=$PWD/build/top run RUN_LOG_NAME_STEM=sink_spread \
#     RUN_SCRIPT=$PWD/scripts/probes/sink_spread.tcl PROBE_STAGE=4_cts
# With PROBE_SPEF_SLOW and PROBE_SPEF_FAST it reads those parasitics, else it
# estimates them from placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_STAGE).odb $::env(PROBE_STAGE).sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF_SLOW)]} {
  foreach corner {slow fast} {
    set spef $::env(PROBE_SPEF_[string toupper $corner])
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] .. .. flow top clock_align.tcl]
report_sink_spread
