set block [ord::get_db_block]
estimate_parasitics -placement

# The builder leaves trunk nets of up to 125 um that also clock a few flops
# directly, such as the ungated flags of the vector copies, whose clock pins
# then saw 195 ps of slew in the routed top. Wires over 60 um are buffered
# here, ahead of the alignment below.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_align.tcl]

# The builder balances each tree on its own. The branches are levelled here
# against the latest, which is a lane's flops, by delay buffers ahead of
# their heads, so that the unit gates see their clock a tree's depth
# before their flops and not the whole lane insertion delay.
report_branches
balance_branches -placement
report_branches
detailed_placement

# The shared step repairs clock wires longer than 40 um, which suits the
# lane. At the top it ran after the builder had balanced the gated trees,
# put 230 buffers on long branches alone and spread the registers by 100 ps,
# so the builder's own wire repair stands here.
rename repair_clock_nets repair_clock_nets_stock
proc repair_clock_nets {args} {
  puts "cts: the shared 40 um wire repair is skipped at the top"
}
# The top's hold repair needs more buffers than the stock 20% of the
# instances allow (RSZ-0060), mostly on the stream inputs.
rename repair_timing_helper repair_timing_helper_stock
proc repair_timing_helper {args} {
  report_sink_spread
  level_sinks -placement
  detailed_placement
  estimate_parasitics -placement
  report_sink_spread
  repair_timing_helper_stock -max_buffer_percent 40 {*}$args
}
source [file join [file dirname [info script]] .. scripts cts_post.tcl]
rename repair_timing_helper {}
rename repair_timing_helper_stock repair_timing_helper
rename repair_clock_nets {}
rename repair_clock_nets_stock repair_clock_nets

source [file join [file dirname [info script]] hold_mend.tcl]
mend_hold $::env(HOLD_SLACK_MARGIN) -placement hold_pin
detailed_placement
check_placement -verbose
global_connect
