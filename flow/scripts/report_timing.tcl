source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# worst setup endpoint of each unit (the u_ instances, two levels deep) at the slow corner
set units {}
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set unit top
  regexp {^(u_\w+(?:[./]u_\w+)?)[./]} $end -> unit
  if {![string match */* $end]} { set unit ports }
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 [get_full_name [get_property $path startpoint]] $end]
  }
  if {$slack < 0} {
    dict set units $unit [lreplace [dict get $units $unit] 1 1 [expr {[lindex [dict get $units $unit] 1] + 1}]]
  }
}
puts [format "%-32s %9s %8s  %s" unit slack failing "worst path"]
dict for {unit record} [lsort -stride 2 -index {1 0} -real $units] {
  lassign $record slack failing start end
  puts [format "%-32s %9.1f %8d  %s -> %s" $unit $slack $failing $start $end]
}

report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
