#!/bin/sh
# sh restarts the file in OpenSTA and hands it the arguments in FLAT_TIMING_ARGS \
exec env FLAT_TIMING_ARGS="$*" sta -no_init -no_splash -exit "$0"

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set skew_limit 100.0

proc fail {message} {
  puts "flat_timing: $message"
  exit 1
}

# options
set options [dict create -kit $project/build/kit -out $project/build/targets/flat_timing \
  -corners {SS TT FF} -modes {func shift} -lane_spef "" -top_spef ""]
set words $::env(FLAT_TIMING_ARGS)
if {[llength $words] % 2} {
  fail "options go in pairs: -lane NETLIST -top NETLIST \[-lane_spef PATTERN -top_spef PATTERN -kit DIR -out DIR -corners LIST -modes LIST\]"
}
foreach {key value} $words {
  if {$key ni {-lane -top -lane_spef -top_spef -kit -out -corners -modes}} {
    fail "unknown option $key"
  }
  dict set options $key $value
}
foreach key {-lane -top} {
  if {![dict exists $options $key] || ![file readable [dict get $options $key]]} {
    fail "give a readable netlist with $key"
  }
}
if {([dict get $options -lane_spef] eq "") != ([dict get $options -top_spef] eq "")} {
  fail "-lane_spef and -top_spef go together"
}
set out [file normalize [dict get $options -out]]
file mkdir $out

# Each mode and corner runs in a session of its own, and this one
# gathers their lines and judges them.
if {![info exists ::env(FLAT_TIMING_SCENE)]} {
  set passed 1
  puts [format "%-6s %-6s %10s %10s %10s %10s" mode corner "setup ps" "hold ps" "skew ps" "hold skew"]
  foreach mode [dict get $options -modes] {
    foreach corner [dict get $options -corners] {
      set ::env(FLAT_TIMING_SCENE) "$mode $corner"
      set log $out/$mode.$corner.log
      if {[catch {exec sta -no_init -no_splash -exit $script > $log 2>@1}]} {
        set reason ""
        regexp -line {^flat_timing: (.*)$} [read [set channel [open $log]]] -> reason
        close $channel
        fail "the session for $mode at $corner failed: $reason (see $log)"
      }
      set found [regexp -line {^RESULT (\S+) (\S+) (\S+) (\S+)$} [read [set channel [open $log]]] -> setup hold skew hold_skew]
      close $channel
      if {!$found || ![string is double -strict $setup] || ![string is double -strict $hold] \
          || ![string is double -strict $skew] || ![string is double -strict $hold_skew]} {
        fail "no figures from $mode at $corner, see $log"
      }
      set verdict [expr {$setup >= 0 && $hold >= 0 && max($skew, $hold_skew) <= $skew_limit}]
      set passed [expr {$passed && $verdict}]
      puts [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f  %s" $mode $corner $setup $hold $skew $hold_skew \
        [expr {$verdict ? "PASS" : "FAIL"}]]
    }
  }
  puts "flat_timing: [expr {$passed ? {PASS} : {FAIL}}], slack at least 0 and clk skew at most $skew_limit ps, logs in $out"
  exit [expr {!$passed}]
}

lassign $::env(FLAT_TIMING_SCENE) mode corner

# Liberty of the corner. A clock gate held open by case analysis would pass
# no rising edge, since its falling arc carries a condition that disables
# the default arc, so the copy of the sequential cells drops that condition.
suppress_msg 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
    read_liberty $nldm/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$date
  }
  set channel [open $nldm/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  set text [read $channel]
  close $channel
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $out/seq_${flavour}_$corner.lib
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
foreach memory {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty [dict get $options -kit]/$memory.lib
}

# both levels, linked flat
read_verilog [dict get $options -lane]
read_verilog [dict get $options -top]
if {![link_design spmv_top]} {
  fail "cannot link spmv_top"
}

# parasitics, the lane's once for each instance
source $project/scripts/parasitics.tcl
proc read_parasitics {pattern args} {
  set spef [string map [list CORNER $::corner] $pattern]
  if {[catch {read_signoff_spef $spef $::out {*}$args} message]} {
    fail $message
  }
}
if {[dict get $options -top_spef] ne ""} {
  foreach lane [get_cells u_lane*] {
    read_parasitics [dict get $options -lane_spef] -path [get_full_name $lane]
  }
  read_parasitics [dict get $options -top_spef]
}

# constraints of the top, with clocks through the built tree
set ::clock_tree_built 1
cd $project
source constraints/spmv_top.$mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# with parasitics, every driver must have them
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {[dict get $options -top_spef] ne ""} {
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation report"
  }
  if {$unannotated > 0} {
    if {[catch {loaded_unannotated $out/$mode.$corner.unannotated.rpt} loaded]} {
      fail $loaded
    }
    if {$loaded > 0} {
      fail "$loaded drivers with loads have no parasitics from the SPEF files"
    }
    puts "flat_timing: $unannotated unannotated drivers, none with a load"
  }
}
report_checks -path_delay max -digits 1 > $out/$mode.$corner.setup.rpt
report_checks -path_delay min -digits 1 > $out/$mode.$corner.hold.rpt

# Core clock skew, read from the report since no command returns it for one
# clock. report_clock_skew -clocks fails in this OpenSTA, so the command
# under it is called directly. The report adds the uncertainty, which is
# taken out again to leave the skew of the tree.
proc skew_of {kind} {
  array set keys {}
  set scenes [sta::parse_scenes_or_all keys]
  sta::redirect_string_begin
  sta::report_clk_skew [get_clocks clk] $scenes $kind 0 2
  set report [sta::redirect_string_end]
  puts $report
  if {![regexp -line {^\s*(-?[0-9.]+) clock uncertainty\s*$} $report -> uncertainty]
      || ![regexp -line "^\\s*(-?\[0-9.\]+) $kind skew\\s*\$" $report -> total]} {
    fail "no $kind skew for clk in the report"
  }
  return [expr {abs($total - $uncertainty)}]
}
set setup_skew [skew_of setup]
set hold_skew [skew_of hold]
puts "RESULT [sta::worst_slack -max] [sta::worst_slack -min] $setup_skew $hold_skew"
