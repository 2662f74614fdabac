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
# drivers that the report lists after them are the nets across a lane's
# pins, whose two halves come from the two levels' files. The report of
# report_parasitic_annotation -report_unannotated is written to report.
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
