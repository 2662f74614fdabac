# Balance of the top's clock branches, run after the tree is built (with
# placement parasitics) and again after global routing (with its
# parasitics). Procedures shared by hooks are global, since ORFS sources a
# hook inside a procedure.

# mean insertion delay of a lane's timing view: its clk pin's rising arcs
proc insertion_delay {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set text [string range $text $start [string first {pin(} $text [expr {$start + 5}]]]
  set values [regexp -all -inline {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  if {[llength $values] != 4} {
    error "no min and max clock tree rise in $lib"
  }
  expr {([lindex $values 1] + [lindex $values 3]) / 2.0}
}

# clock pins of the core flops and memories, without the register port's
# own side and the synchronizers' first stages
proc core_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![regexp {^(SDF|DFF|ASYNC|fake)} [get_property $cell ref_name]]} continue
    if {[string match u_regport/u_host/* $name] || [string match *sync* $name]} continue
    lappend pins $pin
  }
  return $pins
}

# the branch head above a clock pin: the first of the heads met on the way
# up to the clk port
proc branch_of {pin heads} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[dict exists $heads [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The branches: every root gate and every head that the trunk script put on
# the clk port's net (clock_trunk.tcl). A lane's flops take the clock at its
# pin plus the mean of the view's shortest and longest insertion delay.
proc clock_branches {} {
  set block [ord::get_db_block]
  set heads [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_gate_[a-z0-9]+/u_icg$} $name]} {
      dict set heads $name [list $inst [[$inst getMaster] findMTerm CLK]]
    } elseif {[regexp {^(clkhead_root|clktrunk_root_0|clktrunk_ports_0)$} $name]} {
      dict set heads $name [list $inst [[$inst getMaster] findMTerm A]]
    }
  }
  set lane_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *spmv_lane_slow.lib]
  set lane_insertion [insertion_delay $lane_lib]
  set sinks [dict create]
  foreach pin [core_clock_pins] {
    set head [branch_of $pin $heads]
    if {$head ne ""} { dict lappend sinks $head [list $pin 0.0] }
  }
  foreach pin [get_pins u_lane*/clk] {
    set head [branch_of $pin $heads]
    if {$head ne ""} { dict lappend sinks $head [list $pin $lane_insertion] }
  }
  return [list $heads $sinks]
}

proc branch_mean {sinks} {
  set total 0.0
  foreach sink $sinks {
    lassign $sink pin offset
    set total [expr {$total + [get_property $pin arrival_max_rise] + $offset}]
  }
  expr {$total / max([llength $sinks], 1)}
}

# one delay buffer ahead of a head's clock input, on a net of its own
proc add_delay {inst mterm} {
  set block [ord::get_db_block]
  set iterm [$inst getITerm $mterm]
  set input [$iterm getNet]
  # A '/' in a flat name reads as a hierarchy divider to the timer, which
  # then loses the net's extracted parasitics.
  set stem clkdelay_[string map {/ _} [$inst getName]]
  set count 0
  while {[$block findInst ${stem}_$count] ne "NULL"} { incr count }
  set name ${stem}_$count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
}

# the delay buffer nearest a head's clock input comes out
proc drop_delay {inst mterm} {
  set iterm [$inst getITerm $mterm]
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} break
  }
  set buffer [$driver getInst]
  if {![string match clkdelay_* [$buffer getName]] || [llength [$net getITerms]] != 2} {
    return 0
  }
  set input [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $input
  return 1
}

# The stream input registers stand this far ahead of the other flops, since
# their inputs count from the flops' mean with no minimum delay.
set ::port_register_lead 25.0

# Every branch is brought within 10 ps of the latest one's mean, by delay
# buffers ahead of its head, so that a unit's gate sees its clock shortly
# before its own flops. After global routing a branch that came late loses
# buffers of its own first.
proc balance_branches {parasitics} {
  lassign [clock_branches] heads sinks
  set means [dict create]
  dict for {head pins} $sinks {
    dict set means $head [branch_mean $pins]
  }
  set target -1e9
  dict for {head mean} $means {
    set lead [expr {$head eq "clktrunk_ports_0" ? $::port_register_lead : 0.0}]
    set target [expr {max($target, $mean + $lead)}]
  }
  dict for {head pins} $sinks {
    lassign [dict get $heads $head] inst mterm
    set before [dict get $means $head]
    set branch_target [expr {$head eq "clktrunk_ports_0" ? $target - $::port_register_lead : $target}]
    set added 0
    set removed 0
    # most of the buffers at once, at 25 ps each, then one at a time
    set bulk [expr {max(0, int(($branch_target - $before) / 25.0) - 1)}]
    for {set k 0} {$k < $bulk} {incr k} {
      add_delay $inst $mterm
      incr added
    }
    if {$bulk} { estimate_parasitics $parasitics }
    while {[branch_mean $pins] - $branch_target < -10 && $added < 30} {
      add_delay $inst $mterm
      estimate_parasitics $parasitics
      incr added
    }
    puts [format "clock: branch %-24s %4d sinks, %6.1f ps to %6.1f ps against %6.1f, %d delay buffers added" \
      $head [llength $pins] $before [branch_mean $pins] $branch_target $added]
  }
}

# The latest branch sets the target. Branches that global routing made late
# lose delay buffers before the others gain them.
proc rebalance_branches {parasitics} {
  lassign [clock_branches] heads sinks
  set means [dict create]
  dict for {head pins} $sinks {
    dict set means $head [branch_mean $pins]
  }
  set lowest [tcl::mathfunc::min {*}[dict values $means]]
  dict for {head pins} $sinks {
    lassign [dict get $heads $head] inst mterm
    set mean [dict get $means $head]
    set removed 0
    while {$mean - $lowest > 30 && [drop_delay $inst $mterm]} {
      incr removed
      estimate_parasitics $parasitics
      set mean [branch_mean $pins]
    }
    if {$removed} {
      puts [format "clock: branch %s %d delay buffers removed, now %.1f ps" $head $removed $mean]
    }
  }
  balance_branches $parasitics
}

proc report_branches {} {
  lassign [clock_branches] heads sinks
  dict for {head pins} $sinks {
    set low 1e9
    set high -1e9
    foreach sink $pins {
      lassign $sink pin offset
      set arrival [expr {[get_property $pin arrival_max_rise] + $offset}]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    puts [format "clock: branch %-24s %4d sinks, mean %6.1f, from %6.1f to %6.1f ps" \
      $head [llength $pins] [branch_mean $pins] $low $high]
  }
}

# The flat sink spread counts every register and memory of the core domain,
# the lanes' flops included, so branch means alone leave it wide: the
# builder's leaves spread around each mean, single flops on a trunk's taps
# come hundreds of ps early, and the register port's far corner comes late.
# Every group of sinks on one clock net, and every lane, is therefore
# delayed by buffers of its own until it lies within the skew limit of the
# latest sink, at both corners.
set ::sink_skew_limit 100.0
set ::sink_skew_margin 15.0

# the SDC's derates again, after a spread read without them
proc restore_derates {} {
  set handle [open $::env(TIMING_SDC)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(set memories |set_timing_derate )} $line]} {
      uplevel #0 $line
    }
  }
  close $handle
}

# shortest and longest insertion delay of a lane's timing view, by corner
proc lane_views {} {
  set views [dict create]
  foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    set handle [open [lsearch -inline -glob $files *spmv_lane_$corner.lib]]
    set text [read $handle]
    close $handle
    set start [string first {pin("clk")} $text]
    set text [string range $text $start [string first {pin(} $text [expr {$start + 5}]]]
    set values [regexp -all -inline {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
    if {[llength $values] != 4} {
      error "no min and max clock tree rise in the lane's $corner view"
    }
    dict set views $corner [lsort -real [list [lindex $values 1] [lindex $values 3]]]
  }
  return $views
}

# a pin's clock arrival, late at the slow corner or early at the fast one;
# an inverted sink takes the rising edge as its fall, so the earlier counts
proc sink_arrival {pin corner} {
  if {$corner eq "slow"} {
    expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
  } else {
    expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
  }
}

# the top's register and memory clock pins of clk; a clock gate passes the
# clock on and is part of the tree
proc top_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "spmv_lane"} continue
    set passes 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} { set passes 1 }
    }
    if {$passes} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    if {![string is double -strict [get_property $pin arrival_max_rise]]} continue
    lappend sinks $pin
  }
  return $sinks
}

# The groups: the top's sinks on each clock net, and each lane's clk pin,
# whose flops span its view's shortest to longest insertion delay.
proc sink_groups {views} {
  set nets [dict create]
  foreach pin [top_sinks] {
    dict lappend nets [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set groups [dict values $nets]
  foreach pin [get_pins u_lane*/clk] {
    lappend groups [list $pin]
  }
  return $groups
}

# earliest and latest sink of a group at a corner
proc group_span {pins corner views} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [sink_arrival $pin $corner]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "spmv_lane"} {
      lassign [dict get $views $corner] shortest longest
      set low [expr {min($low, $arrival + $shortest)}]
      set high [expr {max($high, $arrival + $longest)}]
    } else {
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  list $low $high
}

# one delay buffer between a group's net and its pins, beside the pins and
# in their fence, if they have one
proc delay_group {pins} {
  set block [ord::get_db_block]
  set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
  set input [[lindex $iterms 0] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count 0
  while {[$block findInst clkleaf_$count] ne "NULL"} { incr count }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkleaf_$count]
  set net [odb::dbNet_create $block clkleaf_${count}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set group [[[lindex $iterms 0] getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# how far a group lies outside the window at its worse corner, with its
# spans moved by a number of buffers
proc window_miss {spans window step count} {
  set miss 0.0
  foreach corner {slow fast} {
    lassign [dict get $spans $corner] low high
    lassign [dict get $window $corner] floor ceiling
    set shift [expr {$count * [dict get $step $corner]}]
    set miss [expr {max($miss, $floor - $low - $shift, $high + $shift - $ceiling)}]
  }
  return $miss
}

# The window at each corner ends at the latest sink and is the skew limit,
# less a margin for routing, wide.
proc sink_window {groups views} {
  set spans [dict create]
  set window [dict create]
  foreach corner {slow fast} {
    set latest -1e9
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set span [group_span [lindex $groups $index] $corner $views]
      dict set spans $index $corner $span
      set latest [expr {max($latest, [lindex $span 1])}]
    }
    dict set window $corner [list [expr {$latest - $::sink_skew_limit + $::sink_skew_margin}] $latest]
  }
  list $spans $window
}

# the number of buffers, up to a limit, that leaves a group least outside
# the window at its worse corner
proc group_buffers {spans window step limit} {
  set best 0
  set best_miss [window_miss $spans $window $step 0]
  for {set count 1} {$count <= $limit} {incr count} {
    set miss [window_miss $spans $window $step $count]
    if {$miss < $best_miss - 1.0} {
      set best $count
      set best_miss $miss
    }
  }
  return $best
}

# Whole branches move first: a head gains the buffers that every group below
# it needs. Then each group gains the buffers, up to four a round, that it
# still needs, judged by the last round's mean gain a buffer. The flat spread
# is read without derates, so they are off meanwhile.
proc level_sinks {parasitics} {
  unset_timing_derate
  set views [lane_views]
  set groups [sink_groups $views]
  set step [dict create slow 22.0 fast 13.0]

  lassign [clock_branches] heads
  lassign [sink_window $groups $views] spans window
  set needs [dict create]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set head [branch_of [lindex $groups $index 0] $heads]
    if {$head eq ""} continue
    set count [group_buffers [dict get $spans $index] $window $step 12]
    if {![dict exists $needs $head] || $count < [dict get $needs $head]} {
      dict set needs $head $count
    }
  }
  set added 0
  dict for {head count} $needs {
    lassign [dict get $heads $head] inst mterm
    for {set k 0} {$k < $count} {incr k} {
      add_delay $inst $mterm
    }
    incr added $count
    if {$count} {
      puts "clock: sink levelling, branch $head delayed by $count buffers"
    }
  }
  estimate_parasitics $parasitics

  for {set round 0} {$round < 12} {incr round} {
    lassign [sink_window $groups $views] spans window
    set chosen {}
    set buffers 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set count [group_buffers [dict get $spans $index] $window $step 4]
      if {$count} {
        lappend chosen [list $index $count]
        incr buffers $count
      }
    }
    if {![llength $chosen]} break
    foreach choice $chosen {
      lassign $choice index count
      for {set k 0} {$k < $count} {incr k} {
        delay_group [lindex $groups $index]
      }
    }
    estimate_parasitics $parasitics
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
    puts [format "clock: sink levelling round %d, window %.1f to %.1f ps at SS and %.1f to %.1f ps at FF, %d groups delayed by %d buffers, %.1f ps at SS and %.1f ps at FF a buffer" \
      $round {*}[dict get $window slow] {*}[dict get $window fast] [llength $chosen] $buffers \
      [dict get $step slow] [dict get $step fast]]
  }
  puts "clock: sink levelling added $added delay buffers"
  restore_derates
}

# the spread of the top's sinks and the lanes' flops, at both corners
proc report_sink_spread {} {
  unset_timing_derate
  set views [lane_views]
  set sinks [top_sinks]
  foreach corner {slow fast} {
    set low 1e9
    set high -1e9
    foreach pin [get_pins u_lane*/clk] {
      lassign [group_span [list $pin] $corner $views] lane_low lane_high
      set low [expr {min($low, $lane_low)}]
      set high [expr {max($high, $lane_high)}]
    }
    set arrivals [lsort -real [lmap pin $sinks {sink_arrival $pin $corner}]]
    set count [llength $arrivals]
    puts [format "clock: %s sinks, %d at the top from %.1f to %.1f ps (median %.1f, 1%% %.1f, 99%% %.1f), lanes' flops %.1f to %.1f ps, whole spread %.1f ps" \
      $corner $count [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 2}]] \
      [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count * 99 / 100}]] $low $high \
      [expr {max($high, [lindex $arrivals end]) - min($low, [lindex $arrivals 0])}]]
  }
  restore_derates
}
