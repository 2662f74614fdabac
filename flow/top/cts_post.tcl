set block [ord::get_db_block]
estimate_parasitics -placement

# The builder leaves trunk nets of up to 125 um that also clock a few flops
# directly, such as the ungated flags of the vector copies, whose clock pins
# then saw 195 ps of slew in the routed top. Wires over 60 um are buffered
# here, ahead of the alignment below.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / max([llength $pins], 1)}
}

# flop clock pins of the core clock, without the register port's own side
set core_pins {}
set root_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {![regexp {^(SDF|DFF|ASYNC)} [get_property $cell ref_name]]} continue
  if {[string match u_regport/u_host/* $name] || [string match *sync* $name]} continue
  lappend core_pins $pin
  if {[regexp {^(u_gate_ctrl|u_resets)/} $name]} {
    lappend root_pins $pin
  }
}

# delay buffers in single file on the clock path of a pin, nearest first
proc delay_chain {pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match *delaybuf_* [$driver getName]] && [llength [$net getITerms]] == 2} {
      lappend chain [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    set net [$input getNet]
  }
  return $chain
}

# The builder balances the flops on the root net against the root gates
# with their trees, and put them 75 to 190 ps after the other flops. That
# failed hold by 230 ps into the gate control, and by 184 ps from the
# stream ports into the input registers ahead of the unit gates, which
# then took more hold buffers than the repair allows (RSZ-0060). The delay
# buffers ahead of each group come out one at a time until it is level.
proc align_group {label pins target} {
  set before [mean_arrival $pins]
  set removed 0
  while {[mean_arrival $pins] - $target >= 15 && $removed < 20} {
    set latest [lindex $pins 0]
    foreach pin $pins {
      if {[get_property $pin arrival_max_rise] > [get_property $latest arrival_max_rise]} {
        set latest $pin
      }
    }
    set chain [delay_chain $latest]
    if {![llength $chain]} break
    remove_buffers [lindex $chain 0]
    estimate_parasitics -placement
    incr removed
  }
  puts [format "cts: %s %.1f ps after the flops' mean %.1f, now %.1f after %d buffers removed" \
    $label [expr {$before - $target}] $target [expr {[mean_arrival $pins] - $target}] $removed]
}

set inbuf_pins {}
set vecload_pins {}
foreach pin $core_pins {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^u_inbuf/(port_valid|in_data|in_flags)} $name]} { lappend inbuf_pins $pin }
  if {[regexp {^u_vecload/(port_valid|beat_count|in_data|in_addr|in_last|in_short)} $name]} { lappend vecload_pins $pin }
}
set target [mean_arrival $core_pins]
align_group "root registers" $root_pins $target
align_group "input buffer's input registers" $inbuf_pins $target
align_group "vector broadcast's input registers" $vecload_pins $target

# A lane's flops take the clock at its pin plus the mean of the view's
# insertion delays. Where that falls early, buffers go in behind its gate.
proc insertion_delay {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set text [string range $text $start [string first {pin(} $text [expr {$start + 5}]]]
  set values [regexp -all -inline {values\("([0-9.]+)"\)} $text]
  set total 0.0
  foreach {match value} $values {
    set total [expr {$total + $value}]
  }
  expr {$total / max([llength $values] / 2, 1)}
}
set lane_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *spmv_lane_slow.lib]
set lane_insertion [insertion_delay $lane_lib]
set target [mean_arrival $core_pins]
foreach pin [get_pins u_lane*/clk] {
  set lane [get_full_name [get_cells -of_objects $pin]]
  set early [expr {$target - [get_property $pin arrival_max_rise] - $lane_insertion}]
  set before $early
  set count 0
  while {$early > 15 && $count < 8} {
    set gate [$block findInst u_gate_[string range $lane 2 end]/u_icg]
    set gate_net [[$gate findITerm GCLK] getNet]
    lassign [[$gate findITerm GCLK] getAvgXY] found x y
    insert_buffer -net [$gate_net getName] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkdelay_$lane -net_name clknet_delay_$lane
    estimate_parasitics -placement
    set early [expr {$target - [get_property $pin arrival_max_rise] - $lane_insertion}]
    incr count
  }
  puts [format "cts: %s flops %.1f ps before the top's mean, now %.1f after %d buffers" \
    $lane $before $early $count]
}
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
