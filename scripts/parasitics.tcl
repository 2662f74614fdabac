# Reading the sign-off runs' SPEF files into OpenSTA with the netlists of
# both levels, shared by flat_timing.tcl and target_idle_power.py.

# signoff writes flat names with slashes and '|' as the divider, and the
# netlists hold those names as escaped identifiers, so the names are
# escaped and the divider set back to '/' in a copy in folder, which is read
# and then deleted
proc read_signoff_spef {spef folder args} {
  if {![file readable $spef]} {
    error "cannot read $spef"
  }
  set copy $folder/[pid].[file tail $spef]
  exec sed -e {/^\*NAME_MAP/,/^\*\(PORTS\|D_NET\)/ s|/|\\/|g} -e {s|^\*DIVIDER .*|*DIVIDER /|} \
    $spef > $copy
  read_spef {*}$args $copy
  file delete $copy
}

# The number of drivers that have loads and no parasitics. A driver with no
# load, such as an unread input, a memory's unused read bit or a tree's
# dummy load, has no net in the SPEF and is left out. The partly annotated
# drivers that the report lists after them are left to the caller. The
# report of report_parasitic_annotation -report_unannotated is written to
# report.
proc loaded_unannotated {report} {
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "no parasitic annotation report in $report"
  }
  set loaded 0
  set listed 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[string match "Found * partially *" $name]} break
    if {$name eq "" || [string match "Found *" $name]} continue
    incr listed
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "cannot find the unannotated driver $name"
    }
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads]} { incr loaded }
  }
  if {$listed != $unannotated} {
    error "the annotation report lists $listed of $unannotated unannotated drivers"
  }
  return $loaded
}

# OpenSTA files the parasitics of a net under its net at the top, so the
# half of a net across a lane pin that the lane's file gives is replaced by
# the top's half, and the pins inside the lane are left without wire (the
# driver of a lane output, the loads of a lane input). This writes each such
# net whole, both halves joined at the lane pin, into a SPEF file of its own
# that is read after the levels' files. Coupling capacitance goes to ground
# at the net's own node, as read_spef does by default. Returns the number of
# nets written.
proc spef_name {name} {
  return [string map {/ \\/} $name]
}

# {name_map nets}: the name map, and the D_NETs whose connections pass the
# filter, each as its name, its connection lines, its capacitance lines and
# its resistance lines
proc spef_nets {spef keep} {
  set channel [open $spef]
  set names {}
  set nets {}
  set section ""
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    set word [lindex [split $line] 0]
    switch -- $word {
      *NAME_MAP { set section names; continue }
      *PORTS { set section ports; continue }
      *D_NET {
        set section conn
        set net [lindex [split $line] 1]
        set connections {}
        set capacitances {}
        set resistances {}
        continue
      }
      *CONN { set section conn; continue }
      *CAP { set section cap; continue }
      *RES { set section res; continue }
      *END {
        if {[{*}$keep $connections]} {
          lappend nets [list $net $connections $capacitances $resistances]
        }
        set section ""
        continue
      }
    }
    switch -- $section {
      names { dict set names [lindex [split $line] 0] [lindex [split $line] 1] }
      conn { lappend connections [split $line] }
      cap { lappend capacitances [split $line] }
      res { lappend resistances [split $line] }
    }
  }
  close $channel
  return [list $names $nets]
}

proc spef_has_port {connections} {
  foreach connection $connections {
    if {[lindex $connection 0] eq "*P"} { return 1 }
  }
  return 0
}

proc spef_single_port {connections} {
  set ports 0
  foreach connection $connections {
    if {[lindex $connection 0] eq "*P"} { incr ports }
  }
  return [expr {$ports == 1}]
}

proc spef_on_instances {indices connections} {
  foreach connection $connections {
    if {[lindex $connection 0] eq "*I" && [lindex [split [lindex $connection 1] :] 0] in $indices} { return 1 }
  }
  return 0
}

proc write_boundary_spef {lane_spef top_spef lanes copy} {
  foreach spef [list $lane_spef $top_spef] {
    if {![file readable $spef]} { error "cannot read $spef" }
  }

  # lane nets that reach a port, by port
  lassign [spef_nets $lane_spef spef_has_port] lane_names lane_nets
  set lane_net_of {}
  foreach net $lane_nets {
    foreach connection [lindex $net 1] {
      if {[lindex $connection 0] eq "*P"} {
        if {[dict exists $lane_net_of [lindex $connection 1]]} {
          error "lane port [lindex $connection 1] is on two nets of $lane_spef"
        }
        dict set lane_net_of [lindex $connection 1] $net
      }
    }
  }

  # top nets that reach a lane pin
  set channel [open $top_spef]
  set indices {}
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "*D_NET"} break
    lassign [split $line] index name
    if {$name in $lanes} { dict set indices $index $name }
  }
  close $channel
  if {[dict size $indices] != [llength $lanes]} {
    error "$top_spef names [dict size $indices] of the [llength $lanes] lanes"
  }
  lassign [spef_nets $top_spef [list spef_on_instances [dict keys $indices]]] top_names top_nets

  # the top's header, with names written whole
  set output [open $copy w]
  set channel [open $top_spef]
  while {[gets $channel line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} break
    if {[string match {\*DIVIDER *} $line]} { set line "*DIVIDER /" }
    puts $output $line
  }
  close $channel

  set written 0
  set joined 0
  foreach top_net $top_nets {
    # the parts of the net: the top's and each lane pin's net inside
    set parts [list [list top "" $top_names $top_net]]
    set junctions {}
    foreach connection [lindex $top_net 1] {
      lassign [split [lindex $connection 1] :] index pin
      if {[lindex $connection 0] ne "*I" || ![dict exists $indices $index]} continue
      if {![dict exists $lane_net_of $pin]} {
        error "lane pin [dict get $indices $index]/$pin has no net in $lane_spef"
      }
      set lane_net [dict get $lane_net_of $pin]
      if {![spef_single_port [lindex $lane_net 1]]} {
        error "lane net [dict get $lane_names [lindex $lane_net 0]] reaches more than one port"
      }
      dict set junctions [dict get $indices $index]/$pin [expr {900000000 + [dict size $junctions]}]
      lappend parts [list lane [dict get $indices $index]/ $lane_names $lane_net]
    }

    # exactly one driver on either level
    set drivers {}
    foreach part $parts {
      lassign $part kind prefix names net
      foreach connection [lindex $net 1] {
        lassign $connection type node direction
        if {$type eq "*P"} {
          # an input port drives its net
          if {$kind eq "lane" || $direction ne "I"} continue
        } else {
          if {$direction ne "O"} continue
          lassign [split $node :] index
          if {$kind eq "top" && [dict exists $indices $index]} continue
        }
        lappend drivers $prefix$node
      }
    }
    if {[llength $drivers] != 1} {
      error "net [dict get $top_names [lindex $top_net 0]] across a lane pin has [llength $drivers] drivers"
    }

    # OpenSTA files a net's parasitics under its net at the top, so the top
    # net names the whole
    set whole [spef_name [dict get $top_names [lindex $top_net 0]]]

    # nodes of each part renamed into the whole net; a lane pin becomes
    # one inner node shared by both halves
    set connections {}
    set capacitances {}
    set resistances {}
    set total 0.0
    set offset 0
    foreach part $parts {
      lassign $part kind prefix names net
      lassign $net index part_connections part_capacitances part_resistances
      set own {}
      foreach connection $part_connections {
        lassign $connection type node
        if {$kind eq "lane" && $type eq "*P"} {
          dict set own $node $whole:[dict get $junctions $prefix$node]
          continue
        }
        lassign [split $node :] instance pin
        if {$kind eq "top" && $type eq "*I" && [dict exists $indices $instance]} {
          dict set own $node $whole:[dict get $junctions [dict get $indices $instance]/$pin]
          continue
        }
        if {$type eq "*P"} {
          set name $node
        } else {
          set name $prefix[spef_name [dict get $names $instance]]:$pin
        }
        dict set own $node $name
        lappend connections [lreplace $connection 1 1 $name]
      }
      set rename [list own $own index $index whole $whole offset [expr {$offset * 1000000}]]
      foreach capacitance $part_capacitances {
        set node ""
        foreach candidate [lrange $capacitance 1 end-1] {
          set name [spef_node $rename $candidate]
          if {$name ne ""} { set node $name; break }
        }
        if {$node eq ""} { error "no node of its own net in '[join $capacitance]' of $index" }
        lappend capacitances [list $node [lindex $capacitance end]]
        set total [expr {$total + [lindex $capacitance end]}]
      }
      foreach resistance $part_resistances {
        lassign $resistance number from to value
        set ends [list [spef_node $rename $from] [spef_node $rename $to]]
        if {"" in $ends} { error "resistor '[join $resistance]' of $index leaves its net" }
        lappend resistances [concat $ends $value]
      }
      incr offset
    }

    puts $output "*D_NET $whole $total"
    puts $output "*CONN"
    foreach connection $connections { puts $output [join $connection] }
    puts $output "*CAP"
    set number 0
    foreach capacitance $capacitances { puts $output "[incr number] [join $capacitance]" }
    puts $output "*RES"
    set number 0
    foreach resistance $resistances { puts $output "[incr number] [join $resistance]" }
    puts $output "*END"
    puts $output ""
    incr written
    incr joined [dict size $junctions]
  }
  close $output

  # every lane pin with a net inside must have been joined once
  set expected [expr {[llength $lanes] * [dict size $lane_net_of]}]
  if {$joined != $expected} {
    error "joined $joined lane pins of $expected"
  }
  return $written
}

# A node's name in the whole net, or "" for a node of another net.
proc spef_node {rename node} {
  dict with rename {}
  if {[dict exists $own $node]} { return [dict get $own $node] }
  lassign [split $node :] net inner
  if {$net eq $index && [string is integer -strict $inner]} { return "$whole:[expr {$offset + $inner}]" }
  return ""
}
