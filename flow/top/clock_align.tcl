# Alignment of the top's clock tree, run after the tree is built (with
# placement parasitics) and again after global routing (with its
# parasitics). Procedures shared by hooks are global, since ORFS sources a
# hook inside a procedure.

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / max([llength $pins], 1)}
}

# flop clock pins of the core clock, without the register port's own side
proc core_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![regexp {^(SDF|DFF|ASYNC)} [get_property $cell ref_name]]} continue
    if {[string match u_regport/u_host/* $name] || [string match *sync* $name]} continue
    lappend pins $pin
  }
  return $pins
}

# clock pins of the core flops whose instance name matches a pattern
proc clock_pins_matching {pins pattern} {
  set matched {}
  foreach pin $pins {
    if {[regexp $pattern [get_full_name [get_cells -of_objects $pin]]]} {
      lappend matched $pin
    }
  }
  return $matched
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

# The delay buffers ahead of a group come out one at a time, latest pin
# first, until the group's mean is within 15 ps of the target.
proc align_group {label pins target parasitics} {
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
    estimate_parasitics $parasitics
    incr removed
  }
  puts [format "clock: %s %.1f ps after the flops' mean %.1f, now %.1f after %d buffers removed" \
    $label [expr {$before - $target}] $target [expr {[mean_arrival $pins] - $target}] $removed]
}

# mean insertion delay of a lane's timing view, from its clk pin's arcs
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

# The root registers and the input registers ahead of the unit gates are
# aligned with the mean of the core flops.
proc align_registers {parasitics} {
  set core_pins [core_clock_pins]
  set target [mean_arrival $core_pins]
  align_group "root registers" [clock_pins_matching $core_pins {^(u_gate_ctrl|u_resets)/}] \
    $target $parasitics
  align_group "input buffer's input registers" \
    [clock_pins_matching $core_pins {^u_inbuf/(port_valid|in_data|in_flags)}] $target $parasitics
  align_group "vector broadcast's input registers" \
    [clock_pins_matching $core_pins {^u_vecload/(port_valid|beat_count|in_data|in_addr|in_last|in_short)}] \
    $target $parasitics
}

# A lane's flops take the clock at its pin plus the mean of the view's
# insertion delays. A lane that falls more than 15 ps late has its gate fed
# from the clock net of the earliest other lane gate, and a lane that falls
# early gets buffers behind its gate.
proc align_lanes {parasitics} {
  set block [ord::get_db_block]
  set lane_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *spmv_lane_slow.lib]
  set lane_insertion [insertion_delay $lane_lib]
  set target [mean_arrival [core_clock_pins]]
  foreach pin [get_pins u_lane*/clk] {
    set lane [get_full_name [get_cells -of_objects $pin]]
    set gate_name u_gate_[string range $lane 2 end]/u_icg
    set gate [$block findInst $gate_name]
    set late [expr {[get_property $pin arrival_max_rise] + $lane_insertion - $target}]
    if {$late > 15} {
      set clock_pin [get_pins $gate_name/CLK]
      set earliest ""
      foreach other [get_pins u_gate_lane*/u_icg/CLK] {
        if {$other eq $clock_pin} continue
        if {$earliest eq "" || [get_property $other arrival_max_rise] < [get_property $earliest arrival_max_rise]} {
          set earliest $other
        }
      }
      set gain [expr {[get_property $clock_pin arrival_max_rise] - [get_property $earliest arrival_max_rise]}]
      if {$gain > 15} {
        set old_net [get_nets -of_objects $clock_pin]
        set new_net [get_nets -of_objects $earliest]
        set driver [get_cells -of_objects [get_pins -of_objects $old_net -filter "direction == output"]]
        disconnect_pin $old_net $clock_pin
        connect_pin $new_net $clock_pin
        # a buffer left with no load goes, with its net
        if {![llength [get_pins -of_objects $old_net -filter "direction == input"]]
            && [string match BUF* [get_property $driver ref_name]]} {
          disconnect_pin $old_net [get_pins -of_objects $driver -filter "direction == output"]
          delete_net $old_net
          set input_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
          disconnect_pin $input_net [get_pins -of_objects $driver -filter "direction == input"]
          delete_instance $driver
        }
        estimate_parasitics $parasitics
        puts [format "clock: %s %.1f ps late, its gate now fed from %s, %.1f ps earlier" \
          $lane $late [get_full_name $new_net] $gain]
      }
    }
    set early [expr {$target - [get_property $pin arrival_max_rise] - $lane_insertion}]
    set before $early
    set count 0
    while {$early > 15 && $count < 8} {
      set gate_net [[$gate findITerm GCLK] getNet]
      lassign [[$gate findITerm GCLK] getAvgXY] found x y
      insert_buffer -net [$gate_net getName] -buffer_cell BUFx12_ASAP7_75t_L \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkdelay_$lane -net_name clknet_delay_$lane
      estimate_parasitics $parasitics
      set early [expr {$target - [get_property $pin arrival_max_rise] - $lane_insertion}]
      incr count
    }
    puts [format "clock: %s flops %.1f ps before the top's mean, now %.1f after %d buffers" \
      $lane $before $early $count]
  }
}
