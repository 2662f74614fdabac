# Port registers levelled by delay buffers, in the ECO's first round, after
# the clock drivers are strengthened and before hold and setup are mended.
#
# Sign-off holds every register on a port path of clk within 5% of the
# period (62.5 ps) of their mean clock arrival, at each corner. The tree
# builder balances the top's branches as wholes (clock_align.tcl), but
# inside a branch single flops near a trunk tap, such as the vector load's
# control flops, come up to 200 ps before the others. Delay can only be
# added, so the latest port register sets the mark: every port register
# more than ECO_PORT_SPAN ps before it at the slow corner, where the spread
# is widest, gets buffers ahead of its clock pin until it is within the
# span. The registers of one clock net that need delay share each buffer, in
# steps: the first buffer drives all of them, the next those that still
# need more, and so on. A register whose own paths out have less setup slack
# than a step keeps its clock, and is listed.

source [file join [file dirname [info script]] port_registers.tcl]

# worst setup slack of the paths out of a flop
proc level_out_slack {clock} {
  set worst 1e9
  foreach output [get_pins -of_objects [get_cells -of_objects $clock] -filter "direction == output"] {
    set slack [get_property $output slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc level_report {label pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set total 0.0
  foreach arrival $arrivals { set total [expr {$total + $arrival}] }
  set mean [expr {$total / max(1, [llength $arrivals])}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "eco ports %s: %d port registers, %.1f to %.1f ps, mean %.1f, %.1f ps below and %.1f above it" \
    $label [llength $pins] $low $high $mean [expr {$mean - $low}] [expr {$high - $mean}]]
  return $high
}

proc level_port_registers {span step_guess setup_margin buffer} {
  set pins [port_register_pins]
  if {![llength $pins]} { error "eco ports: no port registers found" }
  set latest [level_report before $pins]
  set mark [expr {$latest - $span}]
  # early pins by clock net
  set nets [dict create]
  foreach pin $pins {
    if {[get_property $pin arrival_max_rise] >= $mark} continue
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  set added 0
  set held {}
  dict for {net names} $nets {
    set net [get_nets $net]
    for {set step 0} {$step < 12} {incr step} {
      set group {}
      foreach name $names {
        set pin [get_pins $name]
        set need [expr {$mark - [get_property $pin arrival_max_rise]}]
        if {$need < $step_guess / 2.0} continue
        if {[level_out_slack $pin] < $step_guess + $setup_margin} {
          if {[lsearch -exact $held $name] < 0} { lappend held $name }
          continue
        }
        lappend group $pin
      }
      if {![llength $group]} break
      set sx 0.0
      set sy 0.0
      foreach pin $group {
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [ord::dbu_to_microns [expr {round($sx / [llength $group])}]]
      set y [ord::dbu_to_microns [expr {round($sy / [llength $group])}]]
      set name eco_portlevel_$added
      set buffer_inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer -net $net -load_pins $group \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
      set new_net [[$buffer_inst findITerm Y] getNet]
      $new_net setSigType CLOCK
      set net [get_nets [$new_net getName]]
      incr added
      set names [lmap pin $group {get_full_name $pin}]
    }
  }
  foreach name $held {
    puts [format "eco ports: %s keeps its clock, %.1f ps early, with %.1f ps of setup out" $name \
      [expr {$mark - [get_property [get_pins $name] arrival_max_rise]}] [level_out_slack [get_pins $name]]]
  }
  puts "eco ports: $added delay buffers on [dict size $nets] clock nets, [llength $held] registers held by setup"
  level_report after $pins
}

source [file join [file dirname [info script]] clock_align.tcl]
# On the routed top, in the ECO's first round, the groups are levelled again
# on the extracted parasitics, since detailed routing moved the lanes' clk
# pins and the top's leaves apart again. The buffers go in by insert_buffer,
# which the router's incremental mode follows. New nets are timed without
# wire until the ECO routes them, so the groups are judged once, before any
# buffer goes in: on release 1.3 later rounds read the input buffer's sixth
# memory early through its new unwired net, gave it six buffers, and made it
# the latest sink by 25 ps at SS in flat timing.
#
# The margin is 15 ps. A trial of a 10 ps margin (f7c7e74 on release 1.3's
# routed top) read the lanes' latest flops 5.1 ps later in flat timing than
# the lane's timing view gives (834.2 against 829.1 ps at SS), since the
# view's insertion delay is one figure whatever the slew at the clk pin, and
# the input buffer's data registers came 6.1 ps below the window after
# routing (733.0 against 739.1 ps), which left 101.2 ps of spread.
proc level_sinks_routed {margin} {
  set ::sink_skew_margin $margin
  unset_timing_derate
  set views [lane_views]
  set groups [sink_groups $views]
  set step [dict create slow 22.0 fast 13.0]
  set added 0
  for {set round 0} {$round < 1} {incr round} {
    lassign [sink_window $groups $views] spans window
    set chosen {}
    set buffers 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set count [group_buffers [dict get $spans $index] $window $step 8]
      if {$count} {
        lappend chosen [list $index $count]
        incr buffers $count
      }
    }
    if {![llength $chosen]} break
    foreach choice $chosen {
      lassign $choice index count
      set pins [lindex $groups $index]
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] \
        [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
      for {set k 0} {$k < $count} {incr k} {
        set name eco_clkleaf_$::eco_leaf_count
        incr ::eco_leaf_count
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
          -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -location $location \
          -buffer_name $name -net_name ${name}_net]]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        set group [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getGroup]
        if {$group ne "NULL"} {
          $group addInst $buffer
        }
      }
    }
    foreach corner {slow fast} {
      set gain 0.0
      foreach choice $chosen {
        lassign $choice index count
        set before [lindex [dict get $spans $index $corner] 0]
        set after [lindex [group_span [lindex $groups $index] $corner $views] 0]
        set gain [expr {$gain + ($after - $before) / $count}]
      }
      dict set step $corner [expr {$gain / [llength $chosen]}]
    }
    incr added $buffers
    puts [format "eco sinks round %d, window %.1f to %.1f ps at SS and %.1f to %.1f ps at FF, %d groups delayed by %d buffers, %.1f ps at SS and %.1f ps at FF a buffer" \
      $round {*}[dict get $window slow] {*}[dict get $window fast] [llength $chosen] $buffers \
      [dict get $step slow] [dict get $step fast]]
  }
  puts "eco sinks: $added delay buffers"
  restore_derates
}
set ::eco_leaf_count 0

# every sink group first, into the window of the flat clock skew
report_sink_spread
level_sinks_routed 15.0
report_sink_spread

level_port_registers $::env(ECO_PORT_SPAN) 25.0 10.0 BUFx12_ASAP7_75t_L
