# Static IR drop of one rail of the top for a candidate power grid, on a
# placed database, as an estimate before the layout is routed. It is a
# design aid, not the sign-off check: the sign-off IR check is run by
# `signoff` on the routed top.
#
#   openroad -no_splash -no_init -threads 1 -exit scripts/probes/ir_grid.tcl
#
# with in the environment:
#   PROBE_ODB      placed database, e.g. the top's 3_place.odb
#   PROBE_NET      VDD or VSS
#   PROBE_POWER    per-instance power: one or more tables with columns
#                  instance and total_w (the sign-off power check's
#                  instances.tsv, and a table of the lanes and memories,
#                  whose power that check adds from their own runs and from
#                  power.macro_mw)
#   PROBE_PDN      optional: a grid script (flow/top/pdn.tcl or a variant)
#                  that replaces the database's grid; it writes its bump
#                  feed points to $RESULTS_DIR/power_sources.toml
#   RESULTS_DIR    folder for the feed points and this probe's outputs
#   PROBE_OHMS     optional: layer=ohms overrides, e.g. "M9=0 V8=0", to see
#                  how much of the drop a layer carries
#
# Sheet and via resistances are the ones that the sign-off IR check set on
# the kit's layers in its run on the routed top (ohms per square and per cut).
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487
  V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3
  M9 0.401 V9 6.3 Pad 0.401}
if {[info exists ::env(PROBE_OHMS)]} {
  foreach item $::env(PROBE_OHMS) {
    lassign [split $item =] layer value
    dict set ohms $layer $value
  }
}

read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {[info exists ::env(PROBE_PDN)]} {
  pdngen -ripup
  source $::env(PROBE_PDN)
  pdngen
}

dict for {layer value} $ohms {
  set object [$tech findLayer $layer]
  if {$object ne "NULL"} { $object setResistance $value }
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# per-instance power
set watts [dict create]
foreach file $::env(PROBE_POWER) {
  set table [open $file]
  set header [split [gets $table] \t]
  set name_column [lsearch $header instance]
  set power_column [lsearch $header total_w]
  if {$name_column < 0 || $power_column < 0} { error "no instance or total_w column in $file" }
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields $name_column] [lindex $fields $power_column]
  }
  close $table
}
set total 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
    incr matched
  }
}
puts [format "probe: %d instances matched, %.1f mW" $matched [expr {$total * 1e3}]]

# feed points: the bump positions written by the grid script
set sources_file $::env(RESULTS_DIR)/power_sources.toml
set text [read [open $sources_file]]
set section [regexp -inline "sources\\.$::env(PROBE_NET) = \\\[(.*?)\\n\\\]" $text]
if {$section eq ""} { error "no sources.$::env(PROBE_NET) in $sources_file" }
set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [lindex $section 1]]
if {[llength $points] == 0} { error "no feed points for $::env(PROBE_NET)" }

set net [$block findNet $::env(PROBE_NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net probe_source] }
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set half [ord::microns_to_dbu 1.0]
foreach {all x y} $points {
  set cx [ord::microns_to_dbu $x]
  set cy [ord::microns_to_dbu $y]
  odb::dbBox_create $pin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
}
$pin setPlacementStatus FIRM
set stem $::env(RESULTS_DIR)/$::env(PROBE_NET)
analyze_power_grid -net $::env(PROBE_NET) -voltage_file $stem.voltage.csv
