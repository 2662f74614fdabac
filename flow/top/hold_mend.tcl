# Hold repair can stop with a few endpoints left (RSZ-0064), such as scan
# inputs between a unit's gated tree and the flops ahead of its gate. Each
# is given buffers of its own at its pin, while its setup slack allows.
proc mend_hold {margin parasitics prefix} {
  set candidates [all_registers -data_pins]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {![get_property $pin is_clock]} { lappend candidates $pin }
    }
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set mended 0
  for {set round 0} {$round < 4} {incr round} {
    set pins {}
    foreach pin $candidates {
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold >= $margin} continue
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < 3 * $margin} continue
      lappend pins $pin
    }
    if {![llength $pins]} break
    puts "cts: round $round, [llength $pins] pins under the hold margin"
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set load_net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      set count [expr {int(ceil(($margin - [get_property $pin slack_min]) / 12.0))}]
      for {set k 0} {$k < $count} {incr k} {
        set buffer [odb::dbInst_create $block $master ${prefix}_$mended]
        set net [odb::dbNet_create $block ${prefix}_net_$mended]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $load_net
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        set load_net $net
        incr mended
      }
    }
    estimate_parasitics $parasitics
  }
  puts [format "hold: %d buffers at single pins, hold wns %.1f ps at the fast corner" \
    $mended [sta::worst_slack -min -corner fast]]
}
