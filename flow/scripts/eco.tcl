source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]
# supply wires added to the routed database before any cell changes
if {[env_var_exists_and_non_empty ECO_GRID_TCL]} {
  source $::env(ECO_GRID_TCL)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
set block [ord::get_db_block]
set route $::env(ECO_ROUTE)
set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
# Sign-off's clock slew limit is 60 ps at TT, and the top's wire-bound
# clock slews read the same at SS, so clock pins aim under 54 ps there.
set slew_share 0.90
set clock_slew_target 54.0
set slew_limit [expr {[sta::max_slew_check_limit] * $slew_share}]
# slew ceiling for swaps
set slew_guard [expr {[sta::max_slew_check_limit] * 0.98}]

# Worst slack over the path groups, from the paths themselves. The timer's
# own running worst (sta::worst_slack) went stale after a clock buffer's
# flavour changed: it read -1162.7 ps of setup where report_checks and a
# fresh load read +6.1 ps.
proc path_worst {delay args} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

# endpoints under zero
proc path_failing {delay args} {
  llength [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 {*}$args]
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s %s: setup wns %.1f ps, %d endpoints under zero; hold wns %.1f ps, %d endpoints under zero" \
      $label $corner \
      [path_worst max -corner $corner] [path_failing max -corner $corner] \
      [path_worst min -corner $corner] [path_failing min -corner $corner]]
  }
}

proc report_electrical {label} {
  puts "eco $label: electrical violators follow"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}

# next flavour up or down
proc flavour {cell direction} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell -> stem flavour]} { return "" }
  set index [expr {[lsearch $order $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set name $stem[lindex $order $index]
  if {[get_lib_cells -quiet */$name] eq ""} { return "" }
  return $name
}

# master without its flavour
proc footprint {cell} {
  regsub {_ASAP7_75t_(SL|L|R)$} $cell {}
}

# next stronger buffer or inverter
proc stronger {cell} {
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_(SL|L|R))$} $cell -> base suffix]} { return "" }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $base]
    if {$index < 0} continue
    foreach next [lrange $ladder [expr {$index + 1}] end] {
      if {[get_lib_cells -quiet */$next$suffix] ne ""} { return $next$suffix }
    }
  }
  return ""
}

# path cells from the endpoint back, gates and macros aside
proc path_cells {path} {
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || [regexp {^(ICG|fake|spmv)} [get_property $cell ref_name]]} continue
    if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
  }
  return $cells
}

# driver of a pin's net
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] { return $driver }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] { return $port }
  return ""
}

# drivers of slow clock or data pins
proc slow_drivers {limit clock} {
  set drivers {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[get_property $pin is_clock] != $clock} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set driver [driver_of $pin]
    if {$driver ne "" && [lsearch -exact $drivers $driver] < 0} { lappend drivers $driver }
  }
  return $drivers
}

# load slews of a cell within a limit
proc slews_within {cell limit} {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $limit} { return 0 }
    }
  }
  return 1
}

# stronger drivers of slow pins, buffers at slow ports
proc strengthen {limit clock label} {
  set block [ord::get_db_block]
  set resized 0
  set ports 0
  for {set round 0} {$round < 6} {incr round} {
    set drivers [slow_drivers $limit $clock]
    puts "eco $label round $round: [llength $drivers] drivers of loads over [format %.0f $limit] ps"
    if {$drivers eq {}} break
    set changed 0
    foreach driver $drivers {
      set name [get_full_name $driver]
      if {[get_ports -quiet $name] ne ""} {
        # clock ports feed the tree's root
        if {$clock} continue
        set bterm [$block findBTerm $name]
        lassign [$bterm getFirstPinLocation] found x y
        set net [get_nets [[$bterm getNet] getName]]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net \
          -load_pins [get_pins -of_objects $net -filter "direction == input"] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_port_$ports -net_name eco_port_net_$ports
        incr ports
        incr changed
        continue
      }
      set cell [get_cells -of_objects $driver]
      set next [stronger [get_property $cell ref_name]]
      if {$next eq ""} continue
      replace_cell $cell $next
      incr resized
      incr changed
    }
    if {!$changed} break
  }
  puts "eco $label: $resized drivers resized, $ports port buffers"
  return [slow_drivers $limit $clock]
}

report_slack routed
report_electrical routed

if {$route} {
  # masters before the edits
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [footprint [[$inst getMaster] getName]] }
  remove_fillers
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  } else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
  }
  # a level's own global routing settings, such as the top's routing over its lanes
  if {[env_var_exists_and_non_empty ECO_GRT_TCL]} {
    source $::env(ECO_GRT_TCL)
  }
  global_route -start_incremental

  # Clock pins come first, because their drivers move the arrivals that hold
  # and setup are then judged on. The grouping follows split_slow_nets, which
  # takes signal nets only and is an input of the lane's routing.
  proc split_clock_net {net groups} {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $pin $x $y]
    }
    set loads [lsort -real -index 1 $loads]
    set per [expr {int(ceil([llength $loads] / double($groups)))}]
    set added 0
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * $per}] [expr {($g + 1) * $per - 1}]]
      if {![llength $group]} continue
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach load $group {
        lassign $load pin x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins $pin
      }
      set name eco_clksplit_$::clock_splits
      # insert_buffer adds a number and the loads' hierarchy to the name
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {round($sx / [llength $group])}]] \
          [ord::dbu_to_microns [expr {round($sy / [llength $group])}]]] \
        -buffer_name $name -net_name ${name}_net]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr ::clock_splits
      incr added
    }
    return $added
  }
  set ::clock_splits 0
  set left [strengthen $clock_slew_target 1 "clock slew"]
  foreach driver $left {
    set net [get_nets -of_objects $driver]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$loads < 4} {
      puts "eco: clock driver [get_full_name $driver] still drives pins over the target"
      continue
    }
    puts "eco: clock net [get_full_name $net] split in two, its $loads loads still over the target"
    split_clock_net $net 2
  }
  set left [slow_drivers $clock_slew_target 1]
  puts "eco clock slew: $::clock_splits split buffers, [llength $left] drivers still of pins over the target"
  # a level's own clock edits, such as the top's levelling of its port registers
  if {[env_var_exists_and_non_empty ECO_CLOCK_TCL]} {
    source $::env(ECO_CLOCK_TCL)
  }

  # data slews
  set left [strengthen $slew_limit 0 "slew"]
  if {$left ne {}} {
    source [file join [file dirname [info script]] split_loads.tcl]
    set split [split_slow_nets $slew_limit 12 BUFx12f_ASAP7_75t_L]
    puts "eco slew: $split split buffers; [slow_pins $slew_limit] load pins over [format %.0f $slew_limit] ps"
  }
  # A net still slow after that is long: at the top, a net whose ends lie on
  # either side of a lane goes round it through a channel (u_rowq/_3088_/A
  # read 456 ps at SS from a BUFx3 152 um away across lane 1 on the first
  # routing over the lanes). It gets a repeater halfway between its driver
  # and its loads' centre; a point over a hard macro moves to the nearest
  # point 2 um outside it, in a channel or strip. Up to two rounds.
  proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]
    }
    return $boxes
  }
  proc outside_macros {x y boxes} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set best {}
      set best_distance inf
      foreach point [list [list [expr {$x0 - 2}] $y] [list [expr {$x1 + 2}] $y] \
          [list $x [expr {$y0 - 2}]] [list $x [expr {$y1 + 2}]]] {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
      return [outside_macros {*}$best $boxes]
    }
    return [list $x $y]
  }
  proc repeat_slow_nets {limit buffer_cell} {
    set boxes [macro_boxes]
    set added 0
    foreach driver [slow_drivers $limit 0] {
      if {[get_ports -quiet [get_full_name $driver]] ne ""} continue
      set net [get_nets -of_objects $driver]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {![llength $loads]} continue
      set sx 0.0
      set sy 0.0
      foreach pin $loads {
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set iterm [[sta::sta_to_db_inst [$driver instance]] findITerm [get_property $driver lib_pin_name]]
      lassign [$iterm getAvgXY] found dx dy
      set n [llength $loads]
      set x [ord::dbu_to_microns [expr {round(($dx + $sx / $n) / 2.0)}]]
      set y [ord::dbu_to_microns [expr {round(($dy + $sy / $n) / 2.0)}]]
      lassign [outside_macros $x $y $boxes] x y
      set name eco_repeat_$::repeaters
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      puts [format "eco: repeater %s on %s at %.1f %.1f" $name [get_full_name $net] $x $y]
      incr ::repeaters
      incr added
    }
    return $added
  }
  set ::repeaters 0
  for {set round 0} {$round < 2} {incr round} {
    if {![repeat_slow_nets $slew_limit BUFx12f_ASAP7_75t_L]} break
  }
  puts "eco slew: $::repeaters repeaters; [slow_pins $slew_limit] load pins over [format %.0f $slew_limit] ps"
  report_slack strengthened
} else {
  # faster drivers of slow pins
  set quickened 0
  foreach driver [slow_drivers $slew_guard 0] {
    if {[get_ports -quiet [get_full_name $driver]] ne ""} continue
    set cell [get_cells -of_objects $driver]
    set quicker [flavour [get_property $cell ref_name] -1]
    if {$quicker eq ""} continue
    set old [get_property $cell ref_name]
    set hold_before [sta::worst_slack -min]
    replace_cell $cell $quicker
    if {[sta::worst_slack -min] < min(0.0, $hold_before)} {
      replace_cell $cell $old
      continue
    }
    incr quickened
  }
  puts "eco: $quickened drivers of slow pins to a faster flavour"
}

# Hold by slower flavours, a step a cell in each pass. The first round,
# whose delay buffers follow, takes one pass. The second, which adds no
# cell, repeats its passes until one changes nothing: on release 1.1 one
# pass took a path's OR4 and AND3 from SL to L only, and its endpoint still
# missed hold by 1.3 ps at FF, where R on the OR4 gave +6.1 ps.
set swaps 0
set endpoints [all_registers -data_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake* || ref_name == spmv_lane"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![get_property $pin is_clock]} { lappend endpoints $pin }
  }
}
set passes [expr {$route ? 1 : 4}]
for {set pass 0} {$pass < $passes} {incr pass} {
  set swaps_before $swaps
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
      if {[get_property $pin slack_max] < $setup_margin + 10 || [sta::worst_slack -max] < min(0.0, $setup_before)
          || ![slews_within $cell $slew_guard]} {
        replace_cell $cell $old
        continue
      }
      incr swaps
    }
  }
  if {$swaps == $swaps_before} break
}
puts "eco: $swaps cells to a slower flavour for hold in [expr {min($pass + 1, $passes)}] passes"

# next larger drive of the same function
proc larger {cell} {
  set form {^(.*)x([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_(SL|L|R))$}
  if {![regexp $form $cell -> stem whole part fast suffix]} { return "" }
  set drive [expr {$whole + ($part eq "" ? 0.0 : "0.[string range $part 1 end]")}]
  set best ""
  set best_drive inf
  foreach lib_cell [get_lib_cells -quiet */${stem}x*$suffix] {
    set name [get_property $lib_cell name]
    if {[get_property $lib_cell dont_use] || ![regexp $form $name -> other w p f s]} continue
    if {$other ne $stem || $f ne $fast} continue
    set other_drive [expr {$w + ($p eq "" ? 0.0 : "0.[string range $p 1 end]")}]
    if {$other_drive > $drive && $other_drive < $best_drive} {
      set best $name
      set best_drive $other_drive
    }
  }
  return $best
}

# setup by the cells that an offer gives; the failing endpoints are taken
# first, since a change frees the paths found before it
proc mend_setup {offer setup_margin margin} {
  set changed 0
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $setup_margin] {
    lappend failing [get_property $path endpoint]
  }
  foreach pin $failing {
    set path [find_timing_paths -to $pin -path_delay max]
    foreach cell [path_cells $path] {
      set before [get_property $pin slack_max]
      if {$before >= $setup_margin} break
      set next [$offer [get_property $cell ref_name]]
      if {$next eq ""} continue
      set old [get_property $cell ref_name]
      set worst_before [sta::worst_slack -max]
      set hold_before [sta::worst_slack -min]
      replace_cell $cell $next
      if {[get_property $pin slack_max] <= $before || [sta::worst_slack -max] < $worst_before
          || [get_property $pin slack_min] < $margin || [sta::worst_slack -min] < min(0.0, $hold_before)} {
        replace_cell $cell $old
        continue
      }
      incr changed
    }
  }
  return $changed
}
proc faster {cell} { flavour $cell -1 }
puts "eco: [mend_setup faster $setup_margin $margin] cells to a faster flavour for setup"
if {$route} {
  puts "eco: [mend_setup larger $setup_margin $margin] cells to a larger drive for setup"
}
# Hold by the clocks, in the second round only, since the first adds delay
# buffers. An endpoint still under the margin after the swaps above has its
# data path at the slowest flavour or bound by setup; on release 1.1
# u_vecload/tready_q missed by 5.9 ps at FF behind seven port-levelling
# buffers that clock it alone. So the buffers and inverters on its capture
# clock, from the flop back, step to a faster flavour, and those on the
# launching flop's clock to a slower one. A cell is taken only while it
# clocks at most 16 registers and no clock gate or macro, and a step stays
# only if the endpoint gains and every pin of those registers keeps its
# hold over the margin (or what it had) and its setup over the setup margin
# plus 10 ps (or what it had). With port registers given (ECO_PORT_TCL),
# none of those moves further from the port registers' mean than it was or
# than 25 ps, at each corner.
if {!$route} {
  proc clock_sinks {driver limit} {
    set sinks {}
    set front [list $driver]
    while {[llength $front]} {
      set next {}
      foreach out $front {
        foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          set ref [get_property $cell ref_name]
          if {[regexp {^(BUF|INV)} $ref]} {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          } elseif {[regexp {^(SDF|DFF|ASYNC)} $ref]} {
            lappend sinks $cell
          } else {
            return {}
          }
        }
      }
      if {[llength $sinks] > $limit} { return {} }
      set front $next
    }
    return $sinks
  }
  # buffers and inverters on a flop's clock, from the flop back
  proc clock_cells {flop} {
    set cells {}
    set pin [get_pins -quiet [get_full_name $flop]/CLK]
    while {$pin ne "" && [llength $cells] < 16} {
      set driver [driver_of $pin]
      if {$driver eq "" || [get_ports -quiet [get_full_name $driver]] ne ""} break
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} break
      lappend cells $cell
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $cells
  }
  proc pin_slacks {sinks} {
    set slacks [dict create]
    foreach flop $sinks {
      foreach pin [get_pins -of_objects $flop] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} continue
        dict set slacks [get_full_name $pin] [list [get_property $pin slack_min] [get_property $pin slack_max]]
      }
    }
    return $slacks
  }
  set ::port_flops {}
  set ::port_means [dict create]
  if {[env_var_exists_and_non_empty ECO_PORT_TCL]} {
    source $::env(ECO_PORT_TCL)
    set ::port_flops [lmap pin [port_register_pins] {get_full_name [get_cells -of_objects $pin]}]
    foreach corner $::env(CORNERS) { dict set ::port_means $corner [port_mean_arrival $corner] }
  }
  # distances of port registers among the sinks from the mean, by corner
  proc port_distances {sinks} {
    set distances [dict create]
    foreach flop $sinks {
      if {[lsearch -exact $::port_flops [get_full_name $flop]] < 0} continue
      foreach corner $::env(CORNERS) {
        set arrival [port_clock_arrival $flop $corner]
        if {$arrival eq ""} continue
        dict set distances "[get_full_name $flop] $corner" [expr {abs($arrival - [dict get $::port_means $corner])}]
      }
    }
    return $distances
  }
  # one step of a clock cell; kept if the endpoint gains and the rest holds
  proc clock_step {cell direction endpoint margin setup_margin} {
    set next [flavour [get_property $cell ref_name] $direction]
    if {$next eq ""} { return 0 }
    set sinks [clock_sinks [get_pins -of_objects $cell -filter "direction == output"] 16]
    if {$sinks eq {}} { return 0 }
    set old [get_property $cell ref_name]
    set before [get_property [get_pins $endpoint] slack_min]
    set slacks [pin_slacks $sinks]
    set distances [port_distances $sinks]
    set setup_before [path_worst max]
    set hold_before [path_worst min]
    replace_cell $cell $next
    set kept [expr {[get_property [get_pins $endpoint] slack_min] > $before + 0.05
      && [path_worst max] >= min(0.0, $setup_before) && [path_worst min] >= min(0.0, $hold_before)}]
    if {$kept} {
      dict for {name pair} $slacks {
        if {$name eq $endpoint} continue
        lassign $pair hold setup
        set pin [get_pins $name]
        set hold_now [get_property $pin slack_min]
        set setup_now [get_property $pin slack_max]
        if {[string is double -strict $hold] && [string is double -strict $hold_now]
            && $hold_now < min($hold, $margin)} { set kept 0; break }
        if {[string is double -strict $setup] && [string is double -strict $setup_now]
            && $setup_now < min($setup, $setup_margin + 10)} { set kept 0; break }
      }
    }
    if {$kept} {
      dict for {key distance} [port_distances $sinks] {
        if {$distance > max([dict get $distances $key], 25.0)} { set kept 0; break }
      }
    }
    if {!$kept} {
      replace_cell $cell $old
      return 0
    }
    return 1
  }
  set clock_swaps 0
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    lappend names [get_full_name $pin]
  }
  foreach name $names {
    set path [find_timing_paths -to [get_pins $name] -path_delay min]
    set capture [get_cells -of_objects [get_pins $name]]
    set start [get_property $path startpoint]
    set sides [list $capture -1]
    if {[get_ports -quiet [get_full_name $start]] eq ""} { lappend sides [get_cells -of_objects $start] 1 }
    foreach {flop direction} $sides {
      if {![regexp {^(SDF|DFF|ASYNC)} [get_property $flop ref_name]]} continue
      foreach cell [clock_cells $flop] {
        if {[get_property [get_pins $name] slack_min] >= $margin} break
        while {[get_property [get_pins $name] slack_min] < $margin && [clock_step $cell $direction $name $margin $setup_margin]} {
          incr clock_swaps
        }
      }
    }
    puts [format "eco: %s hold %.1f ps after its clocks" $name [get_property [get_pins $name] slack_min]]
  }
  puts "eco: $clock_swaps clock cells a flavour faster or slower for hold"
}
report_slack swapped

if {$route} {
  # delay buffers for hold left; one costs up to 30 ps at the slow corner
  set hold_buffers 0
  set unmended 0
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    if {[lsearch -exact $pins [get_full_name $pin]] < 0} { lappend pins [get_full_name $pin] }
  }
  puts "eco: [llength $pins] pins under the hold margin after the swaps"
  foreach name $pins {
    set pin [get_pins $name]
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    for {set count 0} {$count < 6} {incr count} {
      set pin [get_pins $name]
      if {[get_property $pin slack_min] >= $margin || [get_property $pin slack_max] < $setup_margin + 40} break
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
      incr hold_buffers
    }
    if {[get_property [get_pins $name] slack_min] < 0} {
      puts "eco: $name still misses hold by [format %.1f [expr {-[get_property [get_pins $name] slack_min]}]] ps"
      incr unmended
    }
  }
  puts "eco: $hold_buffers hold buffers, $unmended pins still under zero"
  report_slack buffered
  report_electrical buffered

  # legalise new and resized cells only
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [footprint [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  puts "eco: [llength $changed] cells new or resized, [llength $locked] locked"
  # A site is kept free beside each new or resized cell, so that no old
  # cell's pin loses the access that it was routed with.
  foreach inst $changed {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} [$inst getName]]]
    if {$cell eq ""} { error "eco: no cell [$inst getName] in the timer" }
    set_placement_padding -instances $cell -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Detailed routing starts again from every net's global route. With the
  # old wires kept it routed the whole design anyway, and stopped on a scan
  # enable pin without an access point on an untouched net (DRT-1231).
  proc unwire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets { unwire $net }
  puts "eco: [dict size $nets] nets on changed cells routed globally again"
  global_route -end_incremental
  set unwired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      unwire $net
      incr unwired
    }
  }
  puts "eco: detailed routing starts again on $unwired nets"

  source [file join [file dirname [info script]] eco_route.tcl]
  eco_detailed_route $::env(REPORTS_DIR)/6_eco_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
