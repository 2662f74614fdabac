# Grid reinforcement of the routed top, sourced by the first ECO round before
# its cell changes (ECO_GRID_TCL), so that its global and detailed routing
# see the new supply wires.
#
# The sustained workload keeps the lanes at full load for most of the run,
# and the top's static drop rose to 13.3 mV on VSS at the lanes' pins and
# 12.7 mV on VDD at the collector's result memories in the east strip, against
# 11.9 mV (1.7% of 0.7 V). Runs of scripts/probes/ir_grid.tcl on the routed
# top, with one layer group at a near-zero resistance at a time, put the VSS
# drop at the lanes 4.5 mV in M8 and V7, 3.3 mV in M7 and V6 and 2.0 mV in M9
# and V8, and the VDD drop in the east strip 4.9 mV in M8 and 5.0 mV in M9.
#
# The top routes no signal above M7, so M8 and M9 take new straps without
# touching a routed net. Over a lane, M7 holds the top's north-south signals,
# so a new M7 strap is laid only in stretches that no signal wire comes near.
#
# 1. M9. Each group of six straps under a bump column takes one more strap
#    of its net on each side, at the group's pitch, where the strap keeps the
#    kit's 1 um spacing of wide M9 to every other M9 wire. The lone VDD strap
#    at the east edge (the part of a fifth group that the die holds) so gets
#    one over the result memories. At the west edge, where the bump array
#    has a VDD column only, the free columns take VSS straps over the input
#    buffer. Each new strap is joined to every M8 strap of its net that it
#    crosses, and one that crosses none is left out.
# 2. M7 over the lanes and memories. Each existing strap over a lane or a
#    memory gets a strap of the other net 2.688 um (42 tracks) east of it,
#    which halves the pitch of each net's straps. A new strap is cut round
#    every signal wire on M7 within its spacing, and a piece is kept where
#    it joins at least one M8 strap and one M6 wire of its net (a lane's
#    pin, or the grid's M6 strap across a memory), from the first via to the
#    last. Over a result memory, 2.3 mV of the VDD drop lay between the cells
#    beside it and the memory, which had one VDD strap of M7.

namespace eval grid_eco {
  variable block [ord::get_db_block]
  variable tech [ord::get_db_tech]

  proc um {value} { return [ord::microns_to_dbu $value] }

  # supply wires of a net on a layer: list of {xMin yMin xMax yMax}
  proc wires {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] ne $layer} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $boxes
  }

  # the block via that the grid already uses between two layers for a
  # crossing of the given widths, found by its name
  proc via_named {pattern} {
    variable block
    foreach via [$block getVias] {
      if {[string match $pattern [$via getName]]} { return $via }
    }
    error "grid_eco: no via like $pattern in the grid"
  }

  # signal wires and via pads on a layer: list of {xMin yMin xMax yMax}
  proc signal_shapes {layer} {
    variable block
    set boxes {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      set path [odb::dbWirePath]
      set item [odb::dbWirePathShape]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
          set shape [$item cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {$layer ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} continue
            # the via's outline stands for its pad on the layer
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          } elseif {[[$shape getTechLayer] getName] eq $layer} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    return $boxes
  }

  proc add_via {swire via x y} {
    odb::dbSBox_create $swire $via $x $y STRIPE
  }

  # 1. M9 straps beside the groups and in the edge columns
  proc m9 {} {
    variable block
    variable tech
    set layer [$tech findLayer M9]
    set die [$block getDieArea]
    set width [um 2.0]
    set pitch [um 3.04]
    set spacing [um 1.0]
    set via [via_named via8_9_2000_2000_*]
    set taken {}
    foreach name {VDD VSS} {
      foreach box [wires [$block findNet $name] M9] { lappend taken [list {*}$box $name] }
    }
    set free_of {{x0 x1 taken} {
      foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 + [grid_eco::um 1.0] && $x1 > $bx0 - [grid_eco::um 1.0]} { return 0 }
      }
      return 1
    }}
    set added {}
    # one strap on each side of each group
    foreach name {VDD VSS} {
      set xs [lsort -integer [lmap box [wires [$block findNet $name] M9] {lindex $box 0}]]
      foreach x $xs {
        foreach side {-1 1} {
          set x0 [expr {$x + $side * $pitch}]
          if {$x0 in $xs} continue
          set x1 [expr {$x0 + $width}]
          if {$x0 < [$die xMin] || $x1 > [$die xMax]} continue
          if {![apply $free_of $x0 $x1 $taken]} continue
          lappend taken [list $x0 [$die yMin] $x1 [$die yMax] $name]
          lappend added [list $name $x0 $x1]
        }
      }
    }
    # VSS columns from the west edge of the die to the first VDD strap
    set x0 [expr {[$die xMin] + [um 1.74]}]
    while {$x0 + $width <= [$die xMax]} {
      set x1 [expr {$x0 + $width}]
      if {![apply $free_of $x0 $x1 $taken]} break
      lappend taken [list $x0 [$die yMin] $x1 [$die yMax] VSS]
      lappend added [list VSS $x0 $x1]
      set x0 [expr {$x0 + $pitch}]
    }
    set count 0
    set vias 0
    foreach strap $added {
      lassign $strap name x0 x1
      set net [$block findNet $name]
      # a strap that crosses no M8 strap of its net over its whole width is left out
      set at {}
      foreach m8 [wires $net M8] {
        lassign $m8 bx0 by0 bx1 by1
        if {$bx0 > $x0 || $bx1 < $x1} continue
        if {$by1 - $by0 != $width} continue
        lappend at [expr {($by0 + $by1) / 2}]
      }
      if {[llength $at] == 0} continue
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $layer $x0 [$die yMin] $x1 [$die yMax] STRIPE
      incr count
      foreach yc $at {
        add_via $swire $via [expr {($x0 + $x1) / 2}] $yc
        incr vias
      }
    }
    puts "grid eco: $count M9 straps, $vias V8 vias"
  }

  # 2. M7 straps over the lanes and memories
  proc m7_blocks {} {
    variable block
    variable tech
    set layer [$tech findLayer M7]
    set half [expr {[um 0.544] / 2}]
    set keep [um 0.1]
    set shift [um 2.688]
    set via7 [via_named via7_8_544_2000_*]
    set via6 [via_named via6_7_544_576_*]
    # the M7 pad of each via, to trim a piece to its outermost vias
    set pad7 0
    foreach box [$via7 getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} { set pad7 [expr {([$box yMax] - [$box yMin]) / 2}] }
    }
    set pad6 0
    foreach box [$via6 getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} { set pad6 [expr {([$box yMax] - [$box yMin]) / 2}] }
    }
    set signals [signal_shapes M7]
    set straps 0
    set pieces 0
    set count6 0
    set count7 0
    set lost 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} continue
      set box [$inst getBBox]
      set lx0 [$box xMin]; set ly0 [$box yMin]; set lx1 [$box xMax]; set ly1 [$box yMax]
      foreach name {VDD VSS} {
        set pins($name) {}
      }
      if {[$master getName] eq "spmv_lane"} {
        # the lane's M6 pins of each net, in the top's coordinates
        if {[$inst getOrient] ne "R0"} { error "grid_eco: lane [$inst getName] is not placed R0" }
        lassign [$inst getOrigin] ox oy
        foreach mterm [$master getMTerms] {
          set name [$mterm getName]
          if {$name ni {VDD VSS}} continue
          foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
              if {[[$geometry getTechLayer] getName] ne "M6"} continue
              lappend pins($name) [list [expr {[$geometry xMin] + $ox}] [expr {[$geometry yMin] + $oy}] \
                [expr {[$geometry xMax] + $ox}] [expr {[$geometry yMax] + $oy}]]
            }
          }
        }
      } else {
        # a memory: the top grid's M6 straps of each net across it
        foreach name {VDD VSS} {
          foreach wire [wires [$block findNet $name] M6] {
            lassign $wire bx0 by0 bx1 by1
            if {$bx1 <= $lx0 || $bx0 >= $lx1 || $by0 < $ly0 || $by1 > $ly1} continue
            lappend pins($name) $wire
          }
        }
      }
      foreach name {VDD VSS} {
        if {[llength $pins($name)] == 0} { error "grid_eco: no M6 wire of $name at [$inst getName]" }
      }
      foreach {name other} {VDD VSS VSS VDD} {
        set net [$block findNet $name]
        set m8 [wires $net M8]
        foreach strap [wires [$block findNet $other] M7] {
          lassign $strap sx0 sy0 sx1 sy1
          set xc [expr {($sx0 + $sx1) / 2 + $shift}]
          set x0 [expr {$xc - $half}]
          set x1 [expr {$xc + $half}]
          if {$x0 < $lx0 || $x1 > $lx1} continue
          if {$sy1 < $ly1 || $sy0 > $ly0} continue
          incr straps
          # stretches of the lane's height that no signal wire comes near
          set blocked {}
          foreach signal $signals {
            lassign $signal gx0 gy0 gx1 gy1
            if {$gx1 + [um 0.072] + $keep <= $x0 || $gx0 - [um 0.072] - $keep >= $x1} continue
            if {$gy1 + $keep <= $ly0 || $gy0 - $keep >= $ly1} continue
            lappend blocked [list [expr {$gy0 - $keep}] [expr {$gy1 + $keep}]]
          }
          set free {}
          set y $ly0
          foreach span [lsort -integer -index 0 $blocked] {
            lassign $span b0 b1
            if {$b0 > $y} { lappend free [list $y $b0] }
            if {$b1 > $y} { set y $b1 }
          }
          if {$y < $ly1} { lappend free [list $y $ly1] }
          foreach piece $free {
            lassign $piece p0 p1
            set at7 {}
            foreach wire $m8 {
              lassign $wire bx0 by0 bx1 by1
              if {$bx0 > $x0 || $bx1 < $x1} continue
              set yc [expr {($by0 + $by1) / 2}]
              if {$yc - $pad7 >= $p0 && $yc + $pad7 <= $p1} { lappend at7 $yc }
            }
            set at6 {}
            foreach pin $pins($name) {
              lassign $pin bx0 by0 bx1 by1
              if {$bx0 > $x0 || $bx1 < $x1} continue
              set yc [expr {($by0 + $by1) / 2}]
              if {$yc - $pad6 >= $p0 && $yc + $pad6 <= $p1} { lappend at6 $yc }
            }
            if {[llength $at7] == 0 || [llength $at6] == 0} {
              incr lost
              continue
            }
            set ys [lsort -integer [concat $at7 $at6]]
            set y0 [expr {[lindex $ys 0] - max($pad6, $pad7)}]
            set y1 [expr {[lindex $ys end] + max($pad6, $pad7)}]
            set swire [odb::dbSWire_create $net ROUTED]
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
            foreach yc $at7 { add_via $swire $via7 $xc $yc }
            foreach yc $at6 { add_via $swire $via6 $xc $yc }
            incr pieces
            incr count7 [llength $at7]
            incr count6 [llength $at6]
          }
        }
      }
    }
    puts "grid eco: $straps M7 columns over the lanes and memories, $pieces pieces, $count7 V7 and $count6 V6 vias, $lost pieces too short to join M8 and a pin"
  }
}

grid_eco::m9
grid_eco::m7_blocks
