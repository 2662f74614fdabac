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
# so the builder's own wire repair stands here, and only the memories' own
# clock nets are repaired, below.
#
# The shared step puts each memory's clock buffer beside the nearest leaf of
# its tree, which for the input buffer's columns in the west strip lay up to
# 189 um from the pin (release 1.3's base): the pin's 24 fF at the end of
# that wire gave 148 ps of wire delay and 352 ps of slew at SS. A buffer put
# beside the pin later took that wire off the pin and gained no delay, so
# that the sink levelling, which counts about 22 ps a buffer, left the pin
# 31.5 ps early in flat timing. Here each such net gets repeaters on the line
# to its pin, the last beside the pin, so that no stretch exceeds the limit.
proc repeat_macro_clocks {limit} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    set sinks [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    if {[llength $sinks] != 1} {
      error "[$net getName] should clock one memory pin, it has [llength $sinks] loads"
    }
    set sink [lindex $sinks 0]
    lassign [$output getAvgXY] found from_x from_y
    lassign [$sink getAvgXY] found to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    if {$length <= $limit} continue
    set pieces [expr {($length + $limit - 1) / $limit}]
    set master [$inst getMaster]
    for {set k 1} {$k <= $pieces} {incr k} {
      set repeater [odb::dbInst_create $block $master clkrep_macro_$count]
      set next [odb::dbNet_create $block clknet_rep_macro_$count]
      $next setSigType CLOCK
      $repeater setLocation [expr {$from_x + ($to_x - $from_x) * $k / $pieces}] \
        [expr {$from_y + ($to_y - $from_y) * $k / $pieces}]
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $next
      set net $next
      incr count
    }
    $sink disconnect
    $sink connect $net
    puts [format "cts: %s/%s, %.1f um from its buffer, gets %d repeaters" \
      [[$sink getInst] getName] [[$sink getMTerm] getName] [ord::dbu_to_microns $length] $pieces]
  }
  puts "cts: $count repeaters on the memories' clock nets"
}
rename repair_clock_nets repair_clock_nets_stock
proc repair_clock_nets {args} {
  puts "cts: the shared 40 um wire repair is skipped at the top"
  repeat_macro_clocks 40.0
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
