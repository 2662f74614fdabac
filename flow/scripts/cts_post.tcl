# nets below a clock net that drive anything but tree buffers
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      incr sinks
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend leaves {*}[clock_leaves [$output getNet]]
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each memory clock pin gets a tree buffer of its own, placed beside the
# nearest leaf buffer and fed from the same net, so that it is clocked with
# the flops around it. Hung on a leaf directly, two memories on one leaf took
# its slew to the limit.
set block [ord::get_db_block]
set count 0
foreach pair $::macro_clock_pins {
  lassign $pair iterm name
  lassign [centre [$iterm getBBox]] x y
  set nearest ""
  set best_distance inf
  foreach leaf [clock_leaves [$block findNet $name]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [centre [$driver getBBox]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set nearest $driver
        set best_distance $distance
      }
    }
  }
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$nearest eq "" || ![string match BUF* [[[$nearest getInst] getMaster] getName]]} {
    $iterm connect [$block findNet $name]
    puts "cts: $pin_name on $name"
    continue
  }
  set leaf_buffer [$nearest getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr count
  puts "cts: $pin_name on [$buffer getName], fed from [$parent getName]"
}

# The builder leaves long wires where a branch reaches around the memories,
# such as the one into the channel between the window banks, and their slew
# came near 70 ps. Buffers every 40 um bring it under 55 ps at the slow corner.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40

# port budgets count from the built tree from here on
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# setup and hold repair against the tree, both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

foreach corner $::env(CORNERS) {
  puts [format "cts %s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
