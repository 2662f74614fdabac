# starting area: cells as synthesized, macros by their LEF footprint
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# an even row count puts a width of 1.5 heights on whole sites
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(START_UTILIZATION)}]
set aspect $::env(OUTLINE_ASPECT)
set pairs [expr {round(sqrt($core_area / $aspect) / (2 * $row_height))}]
set core_height [expr {2 * $pairs * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]

# the side margin is the aspect times the top one, which keeps the die at the aspect of the core
set margin_y $::env(OUTLINE_MARGIN)
set margin_x [expr {$aspect * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
