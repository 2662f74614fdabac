source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# One corner is loaded in each session, because with several the fast view
# took the slow corner's clock-to-output. The SDC has no driving cells, since
# write_timing_model counts the clock port's driver into every arc.
set corner $::env(CORNERS)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# the clock tree's latency stays in the arcs, with none before the port
set_clock_latency -source 0 [all_clocks]
set model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $model

# write_timing_model finds the earliest and latest register clock pin with
# the internal clock latency of a hard block counted (a lane's own tree, from
# its model's clock tree paths), but writes the arrival at that block's clock
# pin without it. At the top the latest sink is inside a lane, so the model's
# maximum was the arrival at the lane's clk pin and fell below its minimum.
# Each clock port's clock tree paths are therefore taken again from
# report_clock_latency with the internal latency, and without the derates, as
# the model's other figures are. A figure that differs by more than 0.01 ps is
# written over the model's; the lane has no such block and keeps its own.
proc clock_latency_figures {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> low high]} {
      set figures($edge) [list $low $high]
      set edge ""
    }
  }
  if {![info exists figures(rise)] || ![info exists figures(fall)]} {
    error "clock tree paths: no rise and fall latency for [get_name $clock] in report_clock_latency:\n$text"
  }
  return [list $figures(rise) $figures(fall)]
}

unset_timing_derate
set stream [open $model r]
set library [read $stream]
close $stream
set changed 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    lassign [clock_latency_figures $clock] rise fall
    set start [string first "pin(\"$port\")" $library]
    if {$start < 0} {
      error "clock tree paths: $model has no pin $port"
    }
    foreach type {min max} index {0 1} {
      set end [string first "pin(" $library [expr {$start + 4}]]
      if {$end < 0} {
        set end [string length $library]
      }
      set pattern {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)}
      set pattern [string map [list TYPE $type] $pattern]
      if {![regexp -start $start -indices $pattern $library -> rise_at fall_at]} {
        error "clock tree paths: no ${type}_clock_tree_path under pin $port in $model"
      }
      if {[lindex $fall_at 1] > $end} {
        error "clock tree paths: no ${type}_clock_tree_path under pin $port in $model"
      }
      # the fall figure first, so that the rise figure's indices stay valid
      foreach at [list $fall_at $rise_at] figure [list [lindex $fall $index] [lindex $rise $index]] edge {fall rise} {
        set written [string range $library {*}$at]
        if {abs($written - $figure) > 0.01} {
          puts "clock tree paths: $port ${type} $edge $written written over by $figure"
          set library [string replace $library {*}$at $figure]
          incr changed
        }
      }
    }
  }
}
if {$changed} {
  set stream [open $model w]
  puts -nonewline $stream $library
  close $stream
}
puts "clock tree paths: $changed figures of $model written again"
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
