# The tree's root nets carry a double-spacing rule (default width, twice
# the spacing, on M1 to M9; all 190 of the builder's rules read the same).
# After the repair of global routing the incremental router gave that rule
# up one clock net at a time, about seven minutes a net, in the register
# port's margin, so the builder's nets are routed without it.
set released 0
set rule NULL
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    set rule [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "grt: $released clock nets routed without their spacing rule"

# The trunks through the channels (clktrunk_*_net) and the repeaters to the
# lanes' clk pins (clknet_u_laneK_N), the long nets above the trees, take
# the rule again. Double width is not possible on M4 to M7, whose width
# tables allow 0.024 um and then 0.12 um (M4, M5), 0.032 um and then
# 0.16 um (M6, M7). On release 1.4's clock tree these 44 nets routed with
# the rule without a stall and detailed routing ended clean.
if {$rule eq "NULL"} {
  error "grt: the tree has no non-default rule to give the trunks"
}
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^(clktrunk_.*_net|clknet_u_lane[0-3]_[0-9]+)$} [$net getName]]} {
    $net setNonDefaultRule $rule
    incr kept
  }
}
if {$kept == 0} {
  error "grt: no trunk or lane clock net found for the spacing rule"
}
puts "grt: $kept trunk and lane clock nets on the spacing rule [$rule getName]"

# The lanes' M7 is open to the global router (route_over_lanes.tcl).
source [file join [file dirname [info script]] route_over_lanes.tcl]

# After global routing, setup is repaired, the clock branches are levelled
# again on its parasitics, and the hold misses left get buffers at their
# pins. The stock hold repair took 15 s an iteration on the first routed
# top and had reached only -76 ps after 40 minutes.
source [file join [file dirname [info script]] clock_align.tcl]
source [file join [file dirname [info script]] hold_mend.tcl]

# slew repair as in the lane, with the top's slew margin
source [file join [file dirname [info script]] .. scripts grt_pre.tcl]

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "grt %s %s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# The stock setup repair runs first: after the clock edits below it stopped
# with EST-0104 (inconsistent parasitics state).
rename repair_timing_helper repair_timing_helper_stock
proc repair_timing_helper {args} {
  report_slack routed
  repair_timing_helper_stock -setup {*}$args
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_slack setup_repaired
  report_branches
  rebalance_branches -global_routing
  report_sink_spread
  level_sinks -global_routing
  # The delay buffers are odb edits, which the router's incremental mode
  # does not know (legalisation stopped in its callback), so the design is
  # legalised and routed again in full.
  detailed_placement
  global_connect
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  report_slack clock_aligned
  report_sink_spread
  # 5 ps over the tree stage's margin, for the step to detailed routes
  mend_hold [expr {$::env(HOLD_SLACK_MARGIN) + 5}] -global_routing grt_hold
  report_slack hold_mended
}
