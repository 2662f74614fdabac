set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set middle [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2.0}]

# Each fence keeps its cells inside and all others out. The placer would
# otherwise pull these groups towards the middle of the die, away from the
# pins or the lanes that they serve.
proc fence {name box insts} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set width [$site getWidth]
  set height [$site getHeight]

  # Edges fall on whole sites and rows, else the legalizer can leave a cell
  # straddling the edge and the placement check fails.
  lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top
  set left [expr {($left + $width - 1) / $width * $width}]
  set bottom [expr {($bottom + $height - 1) / $height * $height}]
  set right [expr {$right / $width * $width}]
  set top [expr {$top / $height * $height}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells in %.3f %.3f %.3f %.3f" $name [llength $insts] \
    {*}[lmap value [list $left $bottom $right $top] {ord::dbu_to_microns $value}]]
}

proc cells_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# clock root gates beside the clk pin
set gates [cells_matching {^u_gate_[a-z0-9]+/u_icg$}]
if {[llength $gates] != 9} {
  error "expected 9 root clock gates, found [llength $gates]"
}
set side 10.8
fence clock_root [list [expr {$core_right - $side}] [expr {$middle - $side / 2}] \
  $core_right [expr {$middle + $side / 2}]] $gates

# Register port across the whole south margin. Held under the lane column
# alone, its nets detoured in the routed top up to 100 fF on two-pin nets.
# The lowest rows stay outside the fence for the buffers of its pins, which
# join no group.
set lane0 [[$block findInst u_lane0] getBBox]
set lane_left [ord::dbu_to_microns [$lane0 xMin]]
set core_left [ord::dbu_to_microns [$core xMin]]
set south_top [expr {[ord::dbu_to_microns [$lane0 yMin]] - $::env(LANE_HALO)}]
fence register_port [list $core_left [expr {$core_bottom + 1.08}] $core_right $south_top] \
  [cells_matching {^u_regport/}]

# Vector broadcast copies beside the vector pins of their lanes, on a band
# along the lane's west edge.
set vector_low 1e9
set vector_high -1e9
foreach mterm [[[ord::get_db] findMaster spmv_lane] getMTerms] {
  if {[regexp {^(vec_|win_)} [$mterm getName]]} {
    set box [$mterm getBBox]
    set vector_low [expr {min($vector_low, [ord::dbu_to_microns [$box yMin]])}]
    set vector_high [expr {max($vector_high, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set band 6.48
for {set k 0} {$k < 4} {incr k} {
  set lane [[$block findInst u_lane$k] getBBox]
  set lane_bottom [ord::dbu_to_microns [$lane yMin]]
  set right [expr {$lane_left - $::env(LANE_HALO)}]
  fence vector_copy$k [list [expr {$right - $band}] [expr {$lane_bottom + $vector_low - 4}] \
    $right [expr {$lane_bottom + $vector_high + 4}]] \
    [cells_matching [format {^u_vecload/lane_copy\\?\[%d\\?\]} $k]]
}
