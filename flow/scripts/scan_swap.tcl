set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc swap_for_scan {inst twin} {
  set block [$inst getBlock]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  return $scan
}

# plain flops take their scan twin. swapMaster refuses the extra pins, and
# each flop is rebuilt under its own name instead. Like the flop it replaces,
# the twin has only QN.
set swapped 0
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    set scan [swap_for_scan $inst [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]]
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    lappend left_out "[$inst getName] $master"
  }
}

# test enable of every clock gate
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}

# tie cells that drove the test enables alone
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "clock gates $gates"
puts $report "left out [llength $left_out]"
foreach line $left_out { puts $report $line }
close $report
puts "scan swap: $swapped flops, $gates clock gates on scan_en, [llength $left_out] flops left out"
