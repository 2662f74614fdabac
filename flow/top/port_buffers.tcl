source [file join [file dirname [info script]] .. scripts supplies.tcl]

# The placer pulls a port's buffer to its one load, which left the port's
# own driver, or a lane's output pin, to drive up to 110 um of wire (516 ps
# of slew at the slow corner on the north scan ports, whose lanes' scan pins
# face south). Each port buffer goes back beside its pin, and each lane
# output whose loads all lie over 20 um away gets a buffer beside the pin,
# so that the long wire is driven by a buffer that repair_design can size
# and split.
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
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "spmv_lane"} continue
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    set nearest inf
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      lassign [$load getAvgXY] found load_x load_y
      set nearest [expr {min($nearest, abs($load_x - $x) + abs($load_y - $y))}]
    }
    foreach load [$net getBTerms] {
      lassign [$load getFirstPinLocation] found load_x load_y
      set nearest [expr {min($nearest, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$nearest <= $limit} continue
    set name laneout_[$lane getName]_$added
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $buffer setLocation [clamp $x [$core xMin] [$core xMax]] [clamp $y [$core yMin] [$core yMax]]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    incr added
  }
}
puts "ports: $moved port buffers beside their pins, $added lane outputs buffered at the pin"
