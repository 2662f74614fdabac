set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps of each rail stand on a square array, the two rails offset by half
# the pitch in both directions, centred on the die and a half pad clear of its edges.
set bump_pitch $::env(BUMP_PITCH)
set half [expr {$bump_pitch / 2.0}]
set pad 16.0
set columns [expr {int(($die_width - $pad - $half) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad - $half) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch - $half) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch - $half) / 2.0}]

# Standard-cell grid as in the lane up to M6. M7 crosses the lanes' M6 pins,
# M8 spreads across the window column and M9 runs under the bumps of its rail.
# M8 carries each strip's current sideways to the nearest strap of its rail,
# up to 45 um away. At 1.6 um on a 10.8 um pitch it left 20 mV at the east
# strip's macros, so it takes its widest straps (2 um, with the 1 um spacing
# that such wide straps need) on a 6 um pitch.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Each bump column is served by a group of six parallel M9 straps of 2 um,
# centred under the pad. The kit allows M9 wires of at most 2 um (M9.W.5),
# and six of them keep the 12 um of metal that carries a bump's current
# along half a pitch. The pitch inside a group is a multiple of the 80 nm
# track grid.
set m9_width 2.0
set m9_pitch 3.04
set m9_straps 6
set m9_offsets {}
for {set k 0} {$k < $m9_straps} {incr k} {
  lappend m9_offsets [expr {($k - ($m9_straps - 1) / 2.0) * $m9_pitch}]
}
foreach net {VDD VSS} offset [list 0.0 $half] {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch - $m9_width}] \
    -pitch $bump_pitch -offset [expr {$first_x + $offset + [lindex $m9_offsets 0] - $core_left}] \
    -nets [lrepeat $m9_straps $net] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 take wider cut pitches than pdngen's default, which breaks
# the cut spacing rules of V6 and V7 and the layout of V8 arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes: the M7 straps that cross their M6 pins are the lanes' feed points
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells spmv_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.08 0.08}

# Memories get M5 straps of their own on a 0.54 um pitch, as in the lane.
# With only the core grid's straps across their M4 rails, the result buffers
# read 4.9 mV more drop than the cells beside them.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Sign-off feeds the grid at the bumps, with points along each strap under
# the 16 um pad, since one point per bump overstates the drop on M9.
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach net {VDD VSS} offset [list 0.0 $half] {
  puts $sources "sources.$net = \["
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$first_x + $offset + $i * $bump_pitch}]
      set y [expr {$first_y + $offset + $j * $bump_pitch}]
      set points {}
      foreach strap $m9_offsets {
        foreach step {-6 -2 2 6} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $strap}] [expr {$y + $step}]]
        }
      }
      puts $sources "  [join $points {, }],"
    }
  }
  puts $sources "\]"
}
close $sources
puts [format "bumps: %d x %d per rail at %.0f um, first VDD bump at %.3f %.3f" \
  $columns $rows $bump_pitch $first_x $first_y]
