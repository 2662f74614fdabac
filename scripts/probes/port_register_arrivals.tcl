# clock arrival at the top's port registers, by branch head and unit, for
# the record; sign-off's clocks check is what judges them. Run in the flow:
#   make -C build/top -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/top/config.mk \
#     WORK_HOME=$PWD/build/top FLOW_VARIANT=eco run RUN_LOG_NAME_STEM=port_registers \
#     RUN_SCRIPT=$PWD/scripts/probes/port_register_arrivals.tcl \
#     PROBE_SPEF=$PWD/build/signoff/spmv_top/parasitics/SS.spef
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set spef $::env(PROBE_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef -corner slow $spef
sta::set_path_divider /
source [file join [file dirname [info script]] .. .. flow top clock_align.tcl]
lassign [clock_branches] heads sinks

proc clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} { return "" }
  get_pins -quiet [get_full_name $cell]/CLK
}

set registers [dict create]
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|reg_clk|scan_|test_mode|rst)} [get_full_name $port]]} { lappend inputs $port }
}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
  set end [get_property $path endpoint]
  if {[get_ports -quiet [get_full_name $end]] ne ""} continue
  set pin [clock_pin $end]
  if {$pin ne ""} { dict set registers [get_full_name $pin] in }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
  set pin [clock_pin [get_property $path startpoint]]
  if {$pin ne ""} { dict set registers [get_full_name $pin] out }
}

set groups [dict create]
set histogram [dict create]
set all {}
dict for {name side} $registers {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set head [branch_of $pin $heads]
  dict lappend groups "$side [expr {$head eq {} ? {none} : $head}] [lindex [split $name /] 0]" $arrival
  if {[string match u_regport/* $name] || [string match *sync* $name]} continue
  dict incr histogram [expr {int($arrival / 25) * 25}]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lappend all [list [format %.1f $arrival] $name [get_full_name $driver] \
    [llength [get_pins -of_objects $net -filter "direction == input"]]]
}
dict for {group arrivals} $groups {
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals { set total [expr {$total + $arrival}] }
  puts [format "group %-45s %4d registers, %.1f to %.1f ps, mean %.1f" $group [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {$total / [llength $arrivals]}]]
}
foreach bin [lsort -integer [dict keys $histogram]] { puts "bin $bin [dict get $histogram $bin]" }
set all [lsort -real -index 0 $all]
foreach row [lrange $all 0 9] { puts "early $row" }
foreach row [lrange $all end-9 end] { puts "late $row" }
