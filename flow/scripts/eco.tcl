# Last violations on the routed database, fixed in place by threshold
# voltage swaps, which keep every cell's footprint, pins and wires. The
# routed database and its extracted parasitics are copied into the eco
# variant's folder as 6_eco_in.*, and the result is written as that
# variant's 6_1_fill.odb, from which the flow's final report and GDS steps
# run.
#
# Buffers were tried first: legalising 80 hold buffers moved 160 cells, and
# detailed routing of their nets, scan enable among them, grew to 7,385
# violations in its first pass and stopped on a pin without an access point
# (DRT-1231).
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

# the same cell in the next slower or faster flavour, or nothing
proc flavour {cell direction} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell -> stem flavour]} { return "" }
  set index [expr {[lsearch $order $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set name $stem[lindex $order $index]
  if {[get_lib_cells -quiet */$name] eq ""} { return "" }
  return $name
}

# cells on a path, endpoint side first, the launching flop last, without
# clock gates and macros
proc path_cells {path} {
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || [regexp {^(ICG|fake|spmv)} [get_property $cell ref_name]]} continue
    if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
  }
  return $cells
}

report_slack routed
set margin $::env(ECO_HOLD_MARGIN)
set swaps 0

# Hold: cells on the shortest path into each pin under the margin take a
# slower flavour, one at a time, while the pin's setup slack stays over
# three times the margin and the design's worst setup slack does not fall.
set endpoints [all_registers -data_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake* || ref_name == spmv_lane"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![get_property $pin is_clock]} { lappend endpoints $pin }
  }
}
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack >= $margin} continue
  set path [find_timing_paths -to $pin -path_delay min]
  foreach cell [path_cells $path] {
    if {[get_property $pin slack_min] >= $margin} break
    set slower [flavour [get_property $cell ref_name] 1]
    if {$slower eq ""} continue
    set old [get_property $cell ref_name]
    set setup_before [sta::worst_slack -max]
    replace_cell $cell $slower
    if {[get_property $pin slack_max] < 3 * $margin || [sta::worst_slack -max] < min(0.0, $setup_before)} {
      replace_cell $cell $old
      continue
    }
    incr swaps
  }
}
puts "eco: $swaps cells to a slower flavour for hold"

# Setup: cells on the worst path into each failing pin take a faster
# flavour while the path's hold slack stays over the margin.
set faster 0
# The endpoints are taken first, since a swap frees the paths found before it.
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
  lappend failing [get_property $path endpoint]
}
foreach pin $failing {
  set path [find_timing_paths -to $pin -path_delay max]
  foreach cell [path_cells $path] {
    if {[get_property $pin slack_max] >= 0} break
    set quicker [flavour [get_property $cell ref_name] -1]
    if {$quicker eq ""} continue
    set old [get_property $cell ref_name]
    set hold_before [sta::worst_slack -min]
    replace_cell $cell $quicker
    if {[get_property $pin slack_min] < $margin || [sta::worst_slack -min] < min(0.0, $hold_before)} {
      replace_cell $cell $old
      continue
    }
    incr faster
  }
}
puts "eco: $faster cells to a faster flavour for setup"
report_slack swapped

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
