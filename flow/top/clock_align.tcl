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
