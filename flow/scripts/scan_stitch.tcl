set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc output_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] [$inst getName]_scan]
    $output connect $net
  }
  return [$output getNet]
}

# drop the driver of a net with nothing left to drive, and back through
# buffers, to clear the ties that held the scan outputs low
proc drop_if_unused {net} {
  set drivers {}
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} return
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { drop_if_unused $input }
  }
}

# the port that clocks a flop, back through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  error "scan stitch: no clock port found for [$inst getName]"
}

# scan flops by location; flops of the own-chain clock, if one is named, fill the last chain alone
set own_clock [expr {[info exists ::env(SCAN_OWN_CHAIN_CLOCK)] ? $::env(SCAN_OWN_CHAIN_CLOCK) : ""}]
set flops {}
set own_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    if {$own_clock ne "" && [clock_port $inst] eq $own_clock} {
      lappend own_flops [list $x $y $inst]
    } else {
      lappend flops [list $x $y $inst]
    }
  }
}
set flops [lsort -integer -index 0 $flops]
set shared_chains [expr {$own_clock eq "" ? $chains : $chains - 1}]
set count [llength $flops]
if {$count < $shared_chains || ($own_clock ne "" && [llength $own_flops] == 0)} {
  error "scan stitch: $count scan flops for $shared_chains chains, [llength $own_flops] on $own_clock"
}

# each chain takes a vertical strip of equal count, climbs its west half and
# comes down the east half, which puts both of its ends near the south edge
set sync_pattern $::env(SCAN_SYNC_PATTERN)
set order [open $::env(SCAN_ORDER_FILE) w]
puts $order "chain position instance"
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $shared_chains} {
    set end [expr {($chain + 1) * $count / $shared_chains}]
    set strip [lrange $flops $start [expr {$end - 1}]]
  } else {
    set strip [lsort -integer -index 0 $own_flops]
  }
  set half [expr {[llength $strip] / 2}]
  set members [concat \
    [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
  set members [lmap member $members {lindex $member 2}]
  set start $end

  # never end a chain on a synchronizer
  for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
    if {![string match $sync_pattern [[lindex $members $last] getName]]} break
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set in [$block findBTerm "scan_in\[$chain\]"]
  if {[$in getNet] eq "NULL"} {
    $in connect [odb::dbNet_create $block [$in getName]]
  }
  set previous [$in getNet]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $order "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tied ne "NULL"} { drop_if_unused $tied }
}
close $order
puts "scan stitch: [expr {$count + [llength $own_flops]}] flops in $chains chains, [llength $own_flops] of them on $own_clock alone, order in $::env(SCAN_ORDER_FILE)"
