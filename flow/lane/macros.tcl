set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

# each macro moves inward to the next M4 track, where its pins lie
set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
proc up_to_track {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }
proc down_to_track {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -index 0 $found] {lindex $pair 1}
}

proc footprint {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# window banks, two stacked pairs in the west third, flush with the core edges.
# The west pair is mirrored because the memories have all their pins on one edge.
set banks [macros_of fakeram_256x64]
if {[llength $banks] != 4} {
  error "expected 4 fakeram_256x64, found [llength $banks]"
}
lassign [footprint [lindex $banks 0]] bank_width bank_height
set east_pair_left [expr {$core_left + $core_width / 3.0 - $bank_width}]
set south [up_to_track $core_bottom $pitch]
set north [down_to_track [expr {$core_top - $bank_height}] $pitch]
set bank_places [list \
  [list $core_left $south MY] \
  [list $core_left $north MY] \
  [list $east_pair_left $south R0] \
  [list $east_pair_left $north R0]]
foreach inst $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# partial buffer in the north-east corner, pins facing west
set buffers [macros_of fakeregfile_64x64]
if {[llength $buffers] != 1} {
  error "expected 1 fakeregfile_64x64, found [llength $buffers]"
}
lassign [footprint [lindex $buffers 0]] buffer_width buffer_height
place_macro -macro_name [[lindex $buffers 0] getName] \
  -location [list [expr {$core_right - $buffer_width}] [down_to_track [expr {$core_top - $buffer_height}] $pitch]] \
  -orientation R0

# keep-out around every macro
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [concat $banks $buffers] {
  odb::dbBox_create $inst [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y] \
    [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
