set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set middle [expr {$die_height / 2.0}]

proc macros_of {master} {
  lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] {get_full_name $cell}]
}

proc footprint {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc place_centred {name x centre orientation} {
  lassign [footprint $name] width height
  place_macro -macro_name $name -location [list $x [expr {$centre - $height / 2.0}]] \
    -orientation $orientation
}

# lanes in one column, lane 0 at the south
set lanes [lmap k {0 1 2 3} {set name u_lane$k}]
lassign [footprint u_lane0] lane_width lane_height
set pitch [expr {$lane_height + $::env(TOP_LANE_CHANNEL)}]
set lane_centre {}
foreach name $lanes k {0 1 2 3} {
  set y [expr {$::env(TOP_SOUTH_MARGIN) + $k * $pitch}]
  place_macro -macro_name $name -location [list $::env(TOP_WEST_STRIP) $y] -orientation R0
  lappend lane_centre [expr {$y + $lane_height / 2.0}]
}

# Input buffer columns stand beside the lane that reads them. Columns 1 and 4
# feed two lanes each and stand level with the channel between those lanes.
# They are mirrored so that their pins face the distributor.
set columns [macros_of fakeregfile_64x64]
if {[llength $columns] != 6} {
  error "expected 6 fakeregfile_64x64, found [llength $columns]"
}
set channel_centre [lmap k {0 1 2} {expr {[lindex $lane_centre $k] + $pitch / 2.0}}]
set column_centre [list \
  [lindex $lane_centre 0] [lindex $channel_centre 0] [lindex $lane_centre 1] \
  [lindex $lane_centre 2] [lindex $channel_centre 2] [lindex $lane_centre 3]]
set column_x [expr {$core_left + $::env(TOP_WEST_STRIP) / 4.0}]
for {set c 0} {$c < 6} {incr c} {
  set name [lsearch -inline -glob $columns "*u_col$c/*"]
  place_centred $name $column_x [lindex $column_centre $c] MY
}

# Result buffer and row-length queue flush with the east edge, pins facing
# west, clear of the pin band at mid-height that holds the results and the clock.
set results [macros_of fakeregfile_128x64]
set queues [macros_of fakeram7_256x32]
if {[llength $results] != 2 || [llength $queues] != 1} {
  error "expected 2 fakeregfile_128x64 and 1 fakeram7_256x32"
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
lassign [footprint [lindex $results 0]] result_width result_height
lassign [footprint [lindex $queues 0]] queue_width queue_height
set band [expr {$::env(TOP_CENTRE_BAND) / 2.0}]
set result_lo [lsearch -inline -glob $results "*u_result_lo/*"]
set result_hi [lsearch -inline -glob $results "*u_result_hi/*"]
place_macro -macro_name $result_lo -orientation R0 \
  -location [list [expr {$core_right - $result_width}] [expr {$middle - $band - $result_height}]]
place_macro -macro_name $result_hi -orientation R0 \
  -location [list [expr {$core_right - $result_width}] [expr {$middle + $band}]]
place_macro -macro_name [lindex $queues 0] -orientation R0 \
  -location [list [expr {$core_right - $queue_width}] \
    [expr {$middle - $band - $result_height - 2 * $halo_y - $queue_height}]]

# keep-out around every macro
foreach name [concat $lanes $columns $results $queues] {
  set inst [$block findInst $name]
  set halo [expr {[string match u_lane* $name] ? $::env(LANE_HALO) : $halo_x}]
  set halo [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
