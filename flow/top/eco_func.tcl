source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_func_in.odb 6_func_in.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH_TCL)

# start cells and nets, as they stand
set start [dict create]
foreach inst [$block getInsts] { dict set start [$inst getName] [$inst getPlacementStatus] }
set start_nets [dict create]
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }

# fill is taken out while the patch is placed
remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
source $::env(ECO_GRT_TCL)
global_route -start_incremental

# nets and cells of the patch
set nets [dict create]
foreach connection $patch_connections {
  lassign $connection name pin ref
  if {[lindex $ref 0] eq "net" && ![dict exists $nets [lindex $ref 1]]} {
    dict set nets [lindex $ref 1] [odb::dbNet_create $block eco_func_net_[lindex $ref 1]]
  }
}
set added {}
foreach cell $patch_cells {
  lassign $cell name master
  # new flops take their scan twin, as the base's scan swap does
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    set master SDFHx${drive}_ASAP7_75t_$flavour
  } elseif {[regexp {^(DFF|ASYNC|DHL|DLL|ICG)} $master]} {
    error "eco: no scan twin for $name ($master)"
  }
  set found [$db findMaster $master]
  if {$found eq "NULL"} { error "eco: no master $master" }
  lappend added [odb::dbInst_create $block $found $name]
}

proc net_of {ref} {
  upvar nets nets
  set block [ord::get_db_block]
  switch [lindex $ref 0] {
    net { return [dict get $nets [lindex $ref 1]] }
    iterm {
      set inst [$block findInst [lindex $ref 1]]
      if {$inst eq "NULL"} { error "eco: no cell [lindex $ref 1]" }
      set iterm [$inst findITerm [lindex $ref 2]]
      if {$iterm eq "NULL"} { error "eco: no pin [lindex $ref 2] on [lindex $ref 1]" }
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block [lindex $ref 1]_[lindex $ref 2]]
      }
      return [$iterm getNet]
    }
    bterm {
      set bterm [$block findBTerm [lindex $ref 1]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $ref 1]" }
      return [$bterm getNet]
    }
  }
  error "eco: cannot read $ref"
}

# nets whose pins change are routed again
set touched [dict create]
proc touch {net} {
  upvar touched touched
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}
foreach connection $patch_connections {
  lassign $connection name pin ref
  set net [net_of $ref]
  [[$block findInst $name] findITerm $pin] connect $net
  touch $net
}

# registers whose next state changed take the patch's data input
set loosened {}
foreach rewire $patch_rewired {
  lassign $rewire name pin ref
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $ref]
  touch [net_of $ref]
  if {$old ne "NULL"} { lappend loosened $old }
  puts "eco: $name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [[net_of $ref] getName]"
}

# new flops: the clock and scan enable of their twin
foreach pair $patch_clocks {
  lassign $pair name twin_name
  set flop [$block findInst $name]
  set twin [$block findInst $twin_name]
  foreach pin {CLK SE} {
    set net [[$twin findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    puts "eco: $name/$pin on [$net getName], as $twin_name"
  }
  lassign [$twin getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
}

# Dead gates of the old logic are swept, back from each net that lost its
# load, through gates whose outputs drive nothing else.
set removed {}
proc sweep {net} {
  upvar removed removed touched touched
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  dict unset touched [$net getName]
  foreach inst $drivers {
    if {[regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG|fake|spmv)} [[$inst getMaster] getName]]} {
      puts "eco: [$inst getName] drives nothing now and is kept, since it holds state"
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      touch $input
      sweep $input
    }
  }
}
foreach net $loosened { sweep $net }
puts "eco: [llength $removed] dead cells removed: $removed"

# Scan: each new flop is appended to the core-clock chain (0 to 6, never the
# reg_clk chain 7) that holds fewest flops, the shortest detour among those.
set order_lines {}
set handle [open $::env(ECO_SCAN_ORDER_IN)]
gets $handle header
while {[gets $handle line] >= 0} { lappend order_lines $line }
close $handle
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
foreach pair $patch_clocks {
  lassign $pair name
  set flop [$block findInst $name]
  set lengths [dict create]
  set last [dict create]
  foreach line $order_lines {
    lassign $line chain position member
    if {$chain >= 7} continue
    dict incr lengths $chain
    dict set last $chain $member
  }
  set fewest [tcl::mathfunc::min {*}[dict values $lengths]]
  set best ""
  dict for {chain count} $lengths {
    if {$count != $fewest} continue
    set tail [$block findInst [string map {[ \\[ ] \\]} [dict get $last $chain]]]
    if {$tail eq "NULL"} { error "eco: no chain tail [dict get $last $chain]" }
    set port [$block findBTerm "scan_out\[$chain\]"]
    lassign [$port getFirstPinLocation] found px py
    set detour [expr {[distance [centre $tail] [centre $flop]] + [distance [centre $flop] [list $px $py]]
      - [distance [centre $tail] [list $px $py]]}]
    if {$best eq "" || $detour < [lindex $best 1]} { set best [list $chain $detour $tail $port] }
  }
  lassign $best chain detour tail port
  # The load that leads to the port alone, back through buffers that drive
  # nothing else: a buffer whose net has functional loads too stays as it is.
  set net [$port getNet]
  set toward $port
  while {1} {
    set driver ""
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {$iterm ne $toward} {
        incr others
      }
    }
    if {$driver eq ""} { error "eco: scan_out\[$chain\] has no driver" }
    if {[$driver getInst] eq $tail || $others || [llength [$net getBTerms]] > ($toward eq $port)} break
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set toward [$buffer findITerm A]
    set net [$toward getNet]
  }
  puts "eco: scan_out\[$chain\] path taken from [$net getName] at [expr {$toward eq $port ? "the port" : [[$toward getInst] getName]}]"
  touch $net
  $toward disconnect
  $toward connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $net
  touch [[$flop findITerm QN] getNet]
  set position [expr {[dict get $lengths $chain]}]
  lappend order_lines [list $chain $position [string map {\\ {}} $name]]
  puts "eco: $name appended to scan chain $chain at position $position, after [$tail getName], [format %.1f [ord::dbu_to_microns $detour]] um of detour"
}
set handle [open $::env(ECO_SCAN_ORDER_OUT) w]
puts $handle $header
foreach line $order_lines { puts $handle $line }
close $handle

# first places: a new cell at the centre of the placed pins on its nets,
# over a few passes for cells that only meet other new cells
proc pin_centre {inst} {
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
      lassign [$other getAvgXY] found x y
      if {!$found} continue
      incr sx $x
      incr sy $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {!$found} continue
      incr sx $x
      incr sy $y
      incr count
    }
  }
  if {!$count} { return "" }
  list [expr {$sx / $count}] [expr {$sy / $count}]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} continue
    set point [pin_centre $inst]
    if {$point eq ""} continue
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} { error "eco: no place for [$inst getName]" }
}

# every net on a cell that the patch added, repeaters and buffers included
proc touch_new {} {
  upvar start start touched touched
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
    }
  }
}

# Legalising moves only patch cells. The patch's register-port cells, and
# any other new cell placed inside its exclusive fence, join the fence, and
# every start cell is held where it stands.
set fence [$block findGroup register_port]
if {$fence eq "NULL"} { error "eco: no register_port group" }
set fence_box [lindex [[$fence getRegion] getBoundaries] 0]
set fence_names [lmap cell $patch_cells {lindex $cell 0}]
proc legalise {} {
  upvar start start fence fence fence_box fence_box fence_names fence_names
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    lassign [$inst getLocation] x y
    set inside [expr {$x >= [$fence_box xMin] && $x < [$fence_box xMax] && $y >= [$fence_box yMin] && $y < [$fence_box yMax]}]
    if {[$inst getGroup] eq "NULL" && ([string match u_regport/* $name] && $name in $fence_names || $inside)} {
      $fence addInst $inst
      puts "eco: [$inst getName] joins the register port's fence"
    }
    set_placement_padding -instances [get_cells $name] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalise

# Repeaters on the patch's long nets, and delay buffers at its endpoints for
# hold, are patch cells too. Judged on placement parasitics of every net.
estimate_parasitics -placement
set limit [expr {[sta::max_slew_check_limit] * 0.8}]
set repeaters 0
proc patch_nets {} {
  upvar touched touched
  dict values $touched
}
# A start net keeps its start loads as they are: only the patch's own loads
# on it may go behind a repeater.
proc patch_loads {net} {
  upvar start start start_nets start_nets
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[dict exists $start_nets [$net getName]] && [dict exists $start [[$iterm getInst] getName]]} continue
    lappend loads $iterm
  }
  return $loads
}
proc slow_loads {net limit} {
  upvar start start start_nets start_nets
  set slow 0
  foreach iterm [patch_loads $net] {
    set pin [get_pins [$iterm getName]]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} { incr slow }
  }
  return $slow
}
for {set round 0} {$round < 3} {incr round} {
  set added_now 0
  foreach net [patch_nets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || ![slow_loads $net $limit]} continue
    set driver ""
    set sx 0
    set sy 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set driver [list $x $y]
    }
    foreach iterm [patch_loads $net] {
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
      lappend loads [get_pins [$iterm getName]]
    }
    if {$driver eq "" || ![llength $loads]} continue
    set x [ord::dbu_to_microns [expr {([lindex $driver 0] + $sx / [llength $loads]) / 2}]]
    set y [ord::dbu_to_microns [expr {([lindex $driver 1] + $sy / [llength $loads]) / 2}]]
    set name eco_func_repeat_$repeaters
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -load_pins $loads -location [list $x $y] -buffer_name $name -net_name ${name}_net
    puts [format "eco: repeater %s on %s at %.1f %.1f" $name [$net getName] $x $y]
    incr repeaters
    incr added_now
  }
  if {!$added_now} break
  touch_new
  legalise
  estimate_parasitics -placement
}
puts "eco: $repeaters repeaters"

# hold at the patch's endpoints
set margin $::env(ECO_HOLD_MARGIN)
set endpoints {}
foreach rewire $patch_rewired {
  lassign $rewire name pin
  lappend endpoints [get_pins $name/$pin]
}
foreach pair $patch_clocks {
  lassign $pair name
  foreach pin {D SI} { lappend endpoints [get_pins $name/$pin] }
}
set hold_buffers 0
foreach pin $endpoints {
  set name [get_full_name $pin]
  for {set count 0} {$count < 6} {incr count} {
    if {[get_property $pin slack_min] >= $margin || [get_property $pin slack_max] < 40} break
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    set buffer eco_func_hold_$hold_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
    incr hold_buffers
  }
  puts [format "eco: %s hold %.1f ps, setup %.1f ps" $name [get_property $pin slack_min] \
    [get_property $pin slack_max]]
}
touch_new
if {$hold_buffers} { legalise }
puts "eco: $hold_buffers hold buffers"

touch_new

# New fill everywhere: filler_placement fills every gap as if no filler
# stood there, so start fillers cannot be kept beside it.
filler_placement $::env(FILL_CELLS)
global_connect

# routing of the touched nets only, the rest keep their wires
proc unwire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach net [dict values $touched] { unwire $net }
puts "eco: [dict size $touched] nets routed again: [lsort [lmap net [dict values $touched] {$net getName}]]"
global_route -end_incremental

source [file join [file dirname [info script]] ../scripts/eco_route.tcl]
eco_detailed_route $::env(REPORTS_DIR)/6_func_drc.rpt

set handle [open $::env(ECO_CHANGES) w]
puts $handle "# cells of the functional patch, written by flow/top/eco_func.tcl"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    puts $handle "added $name [[$inst getMaster] getName]"
  }
}
foreach name $removed { puts $handle "removed $name" }
close $handle
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
