source [file join [file dirname [info script]] .. scripts supplies.tcl]

# The placer pulls a port's buffer to its one load, which left the port's
# own driver, or a lane's output pin, to drive up to 110 um of wire (516 ps
# of slew at the slow corner on the north scan ports, whose lanes' scan pins
# face south). Each port buffer goes back beside its pin, and each lane
# output whose loads all lie over 20 um away gets a buffer beside the pin,
# so that the long wire is driven by a buffer that repair_design can size
# and split. An input port whose buffer the placement's timing repair took
# out for a wire buffer at the far end (scan_in[18], 486 ps at the slow
# corner) gets one back beside its pin in the same way.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc clamp {value low high} {
  expr {max($low, min($high, $value))}
}

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
    $inst setLocation [clamp $x [$core xMin] [expr {[$core xMax] - [[$inst getMaster] getWidth]}]] \
      [clamp $y [$core yMin] [expr {[$core yMax] - [[$inst getMaster] getHeight]}]]
    incr moved
  }
}

set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set added 0
set limit [ord::microns_to_dbu 20]

# the distance from a point to the nearest load of a net, other than one pin
proc nearest_load {net x y skip} {
  set nearest inf
  foreach load [$net getITerms] {
    if {$load eq $skip} continue
    lassign [$load getAvgXY] found load_x load_y
    set nearest [expr {min($nearest, abs($load_x - $x) + abs($load_y - $y))}]
  }
  foreach load [$net getBTerms] {
    if {$load eq $skip} continue
    lassign [$load getFirstPinLocation] found load_x load_y
    set nearest [expr {min($nearest, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return $nearest
}

# a buffer at a point, driving the net from it on, with the driver on a new net
proc buffer_at {block master name x y net} {
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block $master $name]
  set input [odb::dbNet_create $block ${name}_net]
  $buffer setLocation [clamp $x [$core xMin] [expr {[$core xMax] - [$master getWidth]}]] \
    [clamp $y [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $input
  return $input
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in $clock_ports} continue
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found || [nearest_load $net $x $y $bterm] <= $limit} continue
  set input [buffer_at $block $master portin_$inputs $x $y $net]
  $bterm disconnect
  $bterm connect $input
  incr inputs
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "spmv_lane"} continue
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {[nearest_load $net $x $y $iterm] <= $limit} continue
    set output [buffer_at $block $master laneout_[$lane getName]_$added $x $y $net]
    $iterm disconnect
    $iterm connect $output
    incr added
  }
}
puts "ports: $moved port buffers beside their pins, $inputs inputs and $added lane outputs buffered at the pin"
