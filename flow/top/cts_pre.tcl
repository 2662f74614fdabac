source [file join [file dirname [info script]] .. scripts cts_pre.tcl]

# The lanes' clk pins go back on the tree at once. Each is a sink whose
# timing view gives the lane's own insertion delay, which the builder
# balances against the top's flops. Only the memories wait for cts_post.tcl.
set block [ord::get_db_block]
set memory_pins {}
set lane_pins {}
foreach pair $::macro_clock_pins {
  lassign $pair iterm name
  if {[[[$iterm getInst] getMaster] getName] eq "spmv_lane"} {
    $iterm connect [$block findNet $name]
    lappend lane_pins $iterm
  } else {
    lappend memory_pins $pair
  }
}
set ::macro_clock_pins $memory_pins
puts "cts: [llength $memory_pins] memory clock pins held off, [llength $lane_pins] lane clk pins kept on the tree"

# The builder moves a clock gate to the middle of its sinks, which took the
# root gates up to 180 um from the root. They stay fixed in their fence.
set root_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_[a-z0-9]+/u_icg$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr root_gates
  }
}
puts "cts: $root_gates root clock gates fixed beside the root"

# The builder skips a net with one sink, and each lane gate drove up to
# 200 um of wire to its lane alone (530 ps of slew). Repeaters every 40 um
# from the gate to the pin carry it instead.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set repeater [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set spacing [ord::microns_to_dbu 40]
foreach iterm $lane_pins {
  set net [$iterm getNet]
  set lane [[$iterm getInst] getName]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} break
  }
  lassign [centre [$driver getBBox]] from_x from_y
  lassign [centre [$iterm getBBox]] to_x to_y
  set count [expr {max(1, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / double($spacing))))}]
  $iterm disconnect
  set previous $net
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $repeater clkbuf_${lane}_$i]
    set output [odb::dbNet_create $block clknet_${lane}_$i]
    $output setSigType CLOCK
    $buffer setLocation [expr {round($from_x + ($to_x - $from_x) * $i / double($count))}] \
      [expr {round($from_y + ($to_y - $from_y) * $i / double($count))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    set previous $output
  }
  $iterm connect $previous
  puts "cts: $lane clk behind $count repeaters"
}

source [file join [file dirname [info script]] clock_trunk.tcl]
