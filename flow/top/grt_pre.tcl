# The tree's root nets carry a double-spacing rule. After the repair of
# global routing the incremental router gave that rule up one clock net at
# a time, about seven minutes a net, in the register port's margin, so the
# clock nets are routed without it from the start.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "grt: $released clock nets routed without their spacing rule"

# The repair after global routing took 15 s an iteration on hold and had
# reached only -76 ps after 40 minutes, so it repairs setup alone and the
# pins under the hold margin get buffer chains of their own. The flow then
# routes the new buffers incrementally with its detailed placement.
source [file join [file dirname [info script]] hold_mend.tcl]
rename repair_timing_helper repair_timing_helper_stock
proc repair_timing_helper {args} {
  repair_timing_helper_stock -setup {*}$args
  mend_hold $::env(HOLD_SLACK_MARGIN) -global_routing hold_route
}
