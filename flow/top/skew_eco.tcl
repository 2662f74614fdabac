# Third ECO round of the top: flavour swaps of clock leaf buffers only, so
# no cell moves and no wire changes.
#
# The first round levels the top's sinks against the lanes before it routes
# again, and its routing moves them. In release 1.7 flat timing then read
# the earliest top sinks (u_dist port 0's entry, on six leaf buffers) at
# 754.1 ps at SS and the lanes' window memories at 856.4 ps, 102.3 ps apart
# against the 100 ps limit. A leaf whose sinks arrive before the window of
# clock_align.tcl (the lanes' latest estimate less the limit and its margin)
# is swapped one flavour slower, and kept only while setup and hold stay
# above their margins.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
source [file join [file dirname [info script]] clock_align.tcl]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# worst slack of a kind over every corner, read from the paths
proc slack_of {kind} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc slower {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} { return "" }
  set name $stem[expr {$flavour eq "SL" ? "L" : "R"}]
  if {[get_lib_cells -quiet */$name] eq ""} { return "" }
  return $name
}

report_sink_spread
set setup [slack_of max]
set hold [slack_of min]
puts [format "skew eco: before, setup %.1f ps, hold %.1f ps" $setup $hold]

# window floor at the slow corner, without derates, as the first round sets it
unset_timing_derate
set views [lane_views]
set latest -1e9
foreach pin [get_pins u_lane*/clk] {
  lassign [group_span [list $pin] slow $views] low high
  set latest [expr {max($latest, $high)}]
}
set floor [expr {$latest - ($::sink_skew_limit - $::sink_skew_margin)}]
set early [dict create]
foreach pin [top_sinks] {
  set arrival [sink_arrival $pin slow]
  if {$arrival >= $floor} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![dict exists $early [$inst getName]] || [dict get $early [$inst getName]] > $arrival} {
        dict set early [$inst getName] $arrival
      }
    }
  }
}
restore_derates
puts [format "skew eco: floor %.1f ps at SS, %d leaf drivers with sinks under it" $floor [dict size $early]]

# earliest leaves first
set swapped 0
foreach {name arrival} [lsort -stride 2 -index 1 -real $early] {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  set target [slower $master]
  if {$target eq ""} {
    puts "skew eco: $name ($master) has no slower flavour"
    continue
  }
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  replace_cell $cell $target
  set new_setup [slack_of max]
  set new_hold [slack_of min]
  if {$new_setup < min($setup, $setup_margin) || $new_hold < min($hold, $hold_margin)} {
    replace_cell $cell $master
    puts [format "skew eco: %s back to %s, setup %.1f ps, hold %.1f ps with %s" $name $master $new_setup $new_hold $target]
    continue
  }
  set setup $new_setup
  set hold $new_hold
  incr swapped
  puts [format "skew eco: %s %s to %s (sinks from %.1f ps), setup %.1f ps, hold %.1f ps" $name $master $target $arrival $setup $hold]
}
puts "skew eco: $swapped leaf buffers a flavour slower"
report_sink_spread
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
