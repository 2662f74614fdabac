#!/usr/bin/env tclsh

set out [lindex $argv 0]
set platform $env(FLOW_HOME)/platforms/asap7
set withdrawn fakeram_256x128

file delete -force $out
file mkdir $out

# memory views of the platform, less the withdrawn shape
set kept {}
foreach pattern {lef/fake*.lef lib/NLDM/fake*.lib} {
  foreach path [lsort [glob -directory $platform $pattern]] {
    if {[file rootname [file tail $path]] eq $withdrawn} continue
    file copy $path $out
    lappend kept [file tail $path]
  }
}

# a view that still names the withdrawn macro is an error
foreach name $kept {
  set handle [open $out/$name]
  set text [read $handle]
  close $handle
  if {[string first $withdrawn $text] >= 0} {
    file delete -force $out
    error "$name names $withdrawn"
  }
}

set handle [open $out/manifest.txt w]
puts $handle [join $kept \n]
close $handle
puts "macro set: [llength $kept] views in $out, $withdrawn left out"
