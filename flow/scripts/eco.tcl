# Last violations on the routed database, fixed in place. The routed
# database and its extracted parasitics are copied into the eco variant's
# folder as 6_eco_in.*, and the result is written as that variant's
# 6_1_fill.odb, from which the flow's final report and GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s %s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
report_slack routed

# Cells that legalisation moves lose their wires below. Locked in place,
# a fenced cell beside a new buffer stopped the legaliser (DPL-0017).
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental

# Each data pin under the hold margin at any corner gets delay buffers of its
# own, about 12 ps each at the fast corner, as many as its setup slack allows
# at 30 ps each at the slow corner.
set margin $::env(ECO_HOLD_MARGIN)
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
set changed {}
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= $margin} continue
  set setup [get_property $pin slack_max]
  set count [expr {int(ceil(($margin - $hold) / 12.0))}]
  if {$setup ne ""} {
    set count [expr {min($count, int(($setup - $margin) / 30.0))}]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lappend changed $net
  lassign [$iterm getAvgXY] found x y
  # a pin inside a fence gets its buffers inside it
  set group [[$iterm getInst] getGroup]
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $master eco_hold_$added]
    if {$group ne "NULL"} { $group addInst $buffer }
    set output [odb::dbNet_create $block eco_hold_net_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    lappend changed $output
    set net $output
    incr added
  }
}
puts "eco: $added hold buffers"

detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend changed $net }
  }
  incr moved
}
puts "eco: $moved cells moved by legalisation"

# The touched nets lose their wires and are routed again.
foreach net [lsort -unique $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Detailed routing stopped once on a pin of an untouched net with no access
# point (DRT-1231). That net loses its wires too, and routing starts again.
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]} break
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error $message
  }
  set pin [get_pins $pin_name]
  set net [[sta::sta_to_db_pin $pin] getNet]
  puts "eco: $pin_name has no access point, [$net getName] is routed again"
  global_route -start_incremental
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
