set lane [[ord::get_db] findMaster spmv_lane]
if {$lane eq "NULL"} {
  error "no spmv_lane abstract among the LEFs"
}
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# The lane column sets the height and the 2:1 outline the width, so the
# east strip takes what is left beside the lanes.
set die_height [expr {$::env(TOP_SOUTH_MARGIN) + 4 * $lane_height \
  + 3 * $::env(TOP_LANE_CHANNEL) + $::env(TOP_NORTH_MARGIN)}]
set die_height [expr {ceil($die_height / (4 * $row_height)) * 4 * $row_height}]
set die_width [expr {round($die_height / 2.0 / $site_width) * $site_width}]
set east_strip [expr {$die_width - $::env(TOP_WEST_STRIP) - $lane_width}]
if {$east_strip < 24} {
  error [format "east strip of %.1f um is too narrow for the collector and its memories" $east_strip]
}

# core edges on whole rows and sites
set margin $::env(TOP_CORE_MARGIN)
set margin_x [expr {round($margin / $site_width) * $site_width}]
set margin_y [expr {round($margin / $row_height) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "outline: die %.3f x %.3f um, lane %.3f x %.3f um, west strip %.1f um, east strip %.1f um" \
  $die_width $die_height $lane_width $lane_height $::env(TOP_WEST_STRIP) $east_strip]
