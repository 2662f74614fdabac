# worst setup and hold paths through the functional ECO's cells on the
# sign-off parasitics, for the record; sign-off's slack check is what judges
# them. Run in the flow, once a corner:
#   make -C build/top -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/top/config.mk \
#     WORK_HOME=$PWD/build/top FLOW_VARIANT=func run RUN_LOG_NAME_STEM=patch_paths_SS \
#     RUN_SCRIPT=$PWD/scripts/probes/patch_paths.tcl CORNERS=slow \
#     PROBE_SPEF=$PWD/build/signoff/spmv_top/parasitics/SS.spef \
#     PROBE_CHANGES=$PWD/build/top/results/asap7/spmv_top/func/changes.txt
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set spef $::env(PROBE_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set cells {}
set handle [open $::env(PROBE_CHANGES)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "added"} { lappend cells [lindex $line 1] }
}
close $handle
if {![llength $cells]} { error "no added cell in $::env(PROBE_CHANGES)" }

# A path object lasts only until the next search, so each one is read at once.
foreach delay {max min} {
  set worst {}
  foreach name $cells {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] {
        lappend worst [list [get_property $path slack] $name \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  set worst [lsort -real -index 0 $worst]
  puts "patch paths ($delay): [llength $worst] through [llength $cells] cells"
  set shown {}
  foreach item $worst {
    lassign $item slack name start end
    if {"$start $end" in $shown} continue
    lappend shown "$start $end"
    puts [format "patch path %s %.1f ps: %s to %s through %s" $delay $slack $start $end $name]
    if {[llength $shown] >= 5} break
  }
  lassign [lindex $worst 0] slack name
  report_checks -path_delay $delay -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
    -format full_clock_expanded -digits 1
}
