#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts stderr "usage: drop_port_net.tcl SPEF PORT OUT_SPEF"
  exit 2
}
lassign $argv spef port copy

# Copy the SPEF without the one net that reaches the port, so that the
# lane's half of that net across the lane pin is missing.
set input [open $spef]
set output [open $copy w]
set held {}
set dropped 0
while {[gets $input line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    set held [list $line]
    continue
  }
  if {[llength $held]} {
    lappend held $line
    if {$line ne "*END"} continue
    if {[lsearch -exact $held "*P $port O"] >= 0 || [lsearch -exact $held "*P $port I"] >= 0} {
      incr dropped
    } else {
      puts $output [join $held \n]
    }
    set held {}
    continue
  }
  puts $output $line
}
close $input
close $output
if {$dropped != 1} {
  puts stderr "found $dropped nets on port $port in $spef"
  exit 1
}
puts "net of $port left out of $copy"
