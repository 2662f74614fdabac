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

# a placed buffer at a point inside the core
proc place_buffer {block master name x y} {
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [clamp $x [$core xMin] [expr {[$core xMax] - [$master getWidth]}]] \
    [clamp $y [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
  $buffer setPlacementStatus PLACED
  return $buffer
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
  # the port keeps its net, and the loads move behind the buffer
  set loads [$net getITerms]
  set buffer [place_buffer $block $master portin_$inputs $x $y]
  set output [odb::dbNet_create $block portin_${inputs}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  incr inputs
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "spmv_lane"} continue
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {[nearest_load $net $x $y $iterm] <= $limit} continue
    set buffer [place_buffer $block $master laneout_[$lane getName]_$added $x $y]
    set output [odb::dbNet_create $block laneout_[$lane getName]_${added}_net]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    incr added
  }
}
puts "ports: $moved port buffers beside their pins, $inputs inputs and $added lane outputs buffered at the pin"
