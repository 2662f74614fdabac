#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts stderr "usage: slow_lane_clock.tcl TOP_NETLIST LANE OUT_NETLIST"
  exit 2
}
lassign $argv netlist lane copy
set channel [open $netlist]
set text [read $channel]
close $channel

# net on the lane's clk pin
if {![regexp "\\mspmv_lane\\s+$lane\\s*\\(\\s*\\.clk\\((\[^)\]+)\\)" $text -> net]} {
  puts stderr "no spmv_lane $lane with a clk pin in $netlist"
  exit 1
}

# Walk back from the pin through the buffers of the lane's own branch, up
# to its root gate, and make each one a hold buffer. The pins keep their
# names, so the SPEF files of the real netlist still fit the copy.
set slowed {}
while {1} {
  set at [string first ".Y($net)" $text]
  if {$at < 0} break
  set start [expr {[string last ";" $text $at] + 1}]
  set end [string first ";" $text $at]
  set statement [string range $text $start $end]
  if {![regexp {^\s*(BUFx\S+)\s+(\S+)\s*\(\.A\(([^)]+)\),\s*\.Y\(} $statement -> cell instance input]} break
  lappend slowed [list $start $cell $instance]
  set net $input
}
if {![llength $slowed]} {
  puts stderr "no buffer drives the clk pin of $lane"
  exit 1
}
foreach buffer [lsort -integer -decreasing -index 0 $slowed] {
  lassign $buffer start cell instance
  set at [string first $cell $text $start]
  set text [string replace $text $at [expr {$at + [string length $cell] - 1}] HB4xp67_ASAP7_75t_R]
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "[llength $slowed] buffers on the clock of $lane made HB4xp67_ASAP7_75t_R: [join [lmap buffer $slowed {lindex $buffer 2}]]"
