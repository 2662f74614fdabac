source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set problems {}

# every object query of the committed SDC must find something, and since
# OpenSTA only warns, the queries are wrapped while it is read
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sdc_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $unmatched {
  lappend problems "sdc: $query matches nothing"
}

# all seven of the timer's setup checks, unconstrained endpoints among them
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend problems "timing: [lindex $error 0]"
  foreach object [lrange $error 1 20] { lappend problems "  $object" }
}

# macros: fixed, inside the core, on the grid, pins on track, no overlap
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed]} {
    lappend problems "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name leaves the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  if {($orient in {MX R180 MXR90 MYR90} && ![$master getSymmetryX]) ||
      ($orient in {MY R180 MXR90 MYR90} && ![$master getSymmetryY]) ||
      ($orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90])} {
    lappend problems "macro $name is $orient, which its LEF does not allow"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set on [lsearch -sorted -integer [$tracks getGridY] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    } else {
      set on [lsearch -sorted -integer [$tracks getGridX] [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    }
    if {$on < 0} {
      lappend problems "macro $name pin [$mterm getName] is off its [$layer getName] track"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# every supply pin on a supply net, and each net on the grid with block pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend problems "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![llength [$net getBTerms]]} {
    lappend problems "supply: [$net getName] has no block pin"
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend problems "supply: [$net getName] $message"
  }
}

# threshold voltage mix, for the record
set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} { dict incr flavors $flavor }
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
puts [format "threshold mix: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" \
  [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] \
  [expr {100.0 * [dict get $flavors SL] / max($cells, 1)}]]

foreach problem $problems { puts "FAIL $problem" }
if {[llength $problems]} {
  puts "check_placed: [llength $problems] problems in $::env(CHECK_ODB)"
  exit 1
}
puts "check_placed: clean, [llength $macros] macros, $::env(CHECK_ODB)"
