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
  set sink_lists {}
  puts [format "%-6s %-6s %10s %10s %10s %10s %10s" mode corner "setup ps" "hold ps" "skew ps" "path setup" "path hold"]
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
      set text [read [set channel [open $log]]]
      close $channel
      set found [regexp -line {^RESULT (\S+) (\S+) (\S+) (\S+) (\S+)$} $text -> setup hold skew setup_skew hold_skew]
      if {!$found} {
        fail "no figures from $mode at $corner, see $log"
      }
      foreach figure [list $setup $hold $skew $setup_skew $hold_skew] {
        if {![string is double -strict $figure]} {
          fail "figure '$figure' from $mode at $corner is no number, see $log"
        }
      }
      set ends [regexp -all -line -inline {^(EARLY|LATE) \S+ \S+$} $text]
      if {[llength $ends] != 40} {
        fail "no list of the earliest and latest sinks from $mode at $corner, see $log"
      }
      dict set sink_lists "$mode $corner" [lmap {line kind} $ends {set line}]
      set verdict [expr {$setup >= 0 && $hold >= 0 && $skew <= $skew_limit}]
      set passed [expr {$passed && $verdict}]
      puts [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f %10.1f  %s" $mode $corner $setup $hold $skew \
        $setup_skew $hold_skew [expr {$verdict ? "PASS" : "FAIL"}]]
    }
  }

  foreach scene [dict keys $sink_lists] {
    puts "\nclk arrival in ps at the ten earliest and ten latest sinks, $scene"
    foreach line [dict get $sink_lists $scene] {
      lassign [split $line] kind arrival pin
      puts [format "  %-5s %8.1f  %s" [string tolower $kind] $arrival $pin]
    }
  }
  puts "\nflat_timing: [expr {$passed ? {PASS} : {FAIL}}], slack at least 0 and clk sink skew at most $skew_limit ps, logs in $out"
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
  set lanes [lmap lane [get_cells u_lane*] {get_full_name $lane}]
  foreach lane $lanes {
    read_parasitics [dict get $options -lane_spef] -path $lane
  }
  read_parasitics [dict get $options -top_spef]

  # nets across the lane pins, both halves joined
  set boundary $out/[pid].boundary.spef
  if {[catch {write_boundary_spef [string map [list CORNER $corner] [dict get $options -lane_spef]] \
      [string map [list CORNER $corner] [dict get $options -top_spef]] $lanes $boundary} joined]} {
    fail $joined
  }
  if {[catch {read_spef $boundary} message]} {
    fail "cannot read the joined nets: $message"
  }
  file delete $boundary
  puts "flat_timing: $joined nets across the lane pins read whole"
}

# Port budgets as the top's sign-off sets them. The top's SDC counts its
# port delays from the register nearest the mean clock arrival
# (at_mean_arrival), which at the top leaves the lanes and the memories out
# as blocks. Read flat, the lanes' 12,636 flops would join that mean and
# move it later, so that the port budgets would no longer
# be the top's: on release 1.1 that alone gave -7.2 ps of setup from
# m_res_tready. So the SDC's at_mean_arrival is read as top_mean_arrival,
# which takes the same register with the lanes' and memories' pins aside.
proc top_mean_arrival {clock} {
  set all [::clock_arrival::latencies]
  if {![dict exists $all $clock]} { fail "no register latencies of $clock" }
  set pins {}
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    set name [sta::get_full_name $pin]
    if {[regexp {^u_lane[0-9]+/} $name]} continue
    if {[string match fake* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} continue
    dict set pins $pin $corners
    dict for {corner time} $corners { dict lappend times $corner $time }
  }
  if {![dict size $pins]} { fail "no top register of $clock" }
  set means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set off 0
    dict for {corner time} [dict get $rising $clock] { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { fail "no upright top register of $clock" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set flat_means [lindex [::clock_arrival::measure $clock] 2]
  dict for {corner mean} $means {
    puts [format "flat_timing: %s mean arrival %.1f ps over %d top registers, %.1f ps over all %d" $clock \
      [expr {$mean * 1e12}] [dict size $pins] [expr {[dict get $flat_means $corner] * 1e12}] \
      [dict size [dict get $all $clock]]]
  }
  puts "flat_timing: $clock port delays count from $label"
  return [list -clock $clock -reference_pin $pin]
}

# constraints of the top, with clocks through the built tree
set ::clock_tree_built 1
cd $project
set sdc_text [read [set channel [open constraints/spmv_top.$mode.sdc]]]
close $channel
set references [regsub -all {\[at_mean_arrival } $sdc_text {[top_mean_arrival } sdc_text]
if {$references != 2} {
  fail "constraints/spmv_top.$mode.sdc has $references at_mean_arrival calls, not 2 (clk and reg_clk)"
}
eval $sdc_text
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
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
    fail "no parasitic annotation report"
  }
  if {$partly > 0} {
    fail "$partly drivers have parasitics for part of their net only"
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
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]

# worst paths through each group of lane pins, inputs and outputs apart
set report $out/$mode.$corner.lane_ports.rpt
file delete $report
foreach {group ports} {
  entries {ent_valid ent_has_rec ent_value[*] ent_col[*] ent_close ent_win_end ent_credit}
  vector {vec_valid vec_addr[*] vec_data[*] win_ready win_swapped}
  partials {part_valid part_value[*] part_credit}
  control {rst_n lane_busy lane_error}
  scan {scan_en scan_in[*] scan_out[*]}
} {
  set names [lmap port $ports {format {u_lane*/%s} $port}]
  foreach direction {input output} {
    set pins [get_pins -quiet $names -filter "direction == $direction"]
    if {![llength $pins]} continue
    foreach side {max min} {
      set channel [open $report a]
      puts $channel "$group $direction $side"
      close $channel
      report_checks -path_delay $side -through $pins -format full_clock_expanded -fields {input_pin slew cap} \
        -digits 1 >> $report
    }
  }
}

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

# Arrival of clk at every register and memory clock pin of both levels. A
# clock gate passes the clock on, so it is part of the tree and no sink.
# The derates are taken off first, so the spread is that of the tree.
unset_timing_derate
set sinks {}
set sink_instances {}
set gates 0
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set passes 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} { set passes 1 }
  }
  if {$passes} {
    incr gates
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" ni $clocks} continue
  if {[llength $clocks] > 1} {
    fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }

  # An inverted sink sees the rising edge as its fall, half a period later
  # than its rise, so the earlier of the two is taken.
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    fail "no arrival of clk at [get_full_name $pin]"
  }
  lappend sinks [list [get_full_name $pin] [expr {min($rise, $fall)}]]
  dict set sink_instances [get_full_name $instance] 1
}
if {[llength $sinks] < 2} {
  fail "[llength $sinks] clock sinks of clk"
}

# every memory must be among the sinks
set memories_seen 0
foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  if {![dict exists $sink_instances [get_full_name $memory]]} {
    fail "memory [get_full_name $memory] has no clock pin among the sinks of clk"
  }
  incr memories_seen
}

set sinks [lsort -real -index 1 $sinks]
set sink_skew [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]
set channel [open $out/$mode.$corner.sinks.rpt w]
foreach sink $sinks {
  puts $channel [format "%10.1f  %s" [lindex $sink 1] [lindex $sink 0]]
}
close $channel
puts "flat_timing: [llength $sinks] sinks of clk with $memories_seen memories, $gates clock gates left out"
foreach sink [lrange $sinks 0 9] {
  puts [format "EARLY %.1f %s" [lindex $sink 1] [lindex $sink 0]]
}
foreach sink [lrange $sinks end-9 end] {
  puts [format "LATE %.1f %s" [lindex $sink 1] [lindex $sink 0]]
}
puts "RESULT $setup_slack $hold_slack $sink_skew $setup_skew $hold_skew"
