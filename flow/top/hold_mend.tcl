# Hold repair can stop with a few endpoints left (RSZ-0064), such as scan
# inputs between a unit's gated tree and the flops ahead of its gate. Each
# is given buffers of its own at its pin, as many as its setup slack allows
# at 30 ps a buffer at the slow corner.
# Paths into and out of a lane take 20 ps more. The lane's timing view
# gives its clock-to-output from the lane's late analysis and its input
# checks without the top's OCV derates, so flat timing read the partials
# into the collector 14 ps worse and the entries into lane 3 up to 19 ps
# worse than the view (runs/lane-view-flat.rst).
set ::lane_port_hold_extra 20.0

proc pin_hold_margin {pin margin} {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "spmv_lane"} {
    return [expr {$margin + $::lane_port_hold_extra}]
  }
  set path [find_timing_paths -to $pin -path_delay min]
  if {[llength $path] && [string match u_lane* [get_full_name [get_property $path startpoint]]]} {
    return [expr {$margin + $::lane_port_hold_extra}]
  }
  return $margin
}

proc mend_hold {margin parasitics prefix} {
  set candidates [all_registers -data_pins]
  set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
  lappend macros {*}[get_cells -filter "ref_name == spmv_lane" u_lane*]
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {![get_property $pin is_clock]} { lappend candidates $pin }
    }
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set mended 0
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach pin $candidates {
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold >= $margin + $::lane_port_hold_extra} continue
      set pin_margin [pin_hold_margin $pin $margin]
      if {$hold >= $pin_margin} continue
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < 3 * $pin_margin} continue
      lappend pins [list $pin $pin_margin]
    }
    if {![llength $pins]} break
    puts "hold: round $round, [llength $pins] pins under the hold margin"
    foreach item $pins {
      lassign $item pin pin_margin
      set count [expr {int(ceil(($pin_margin - [get_property $pin slack_min]) / 12.0))}]
      set setup [get_property $pin slack_max]
      if {$setup ne ""} {
        set count [expr {min($count, int(($setup - $pin_margin) / 30.0))}]
      }
      set iterm [sta::sta_to_db_pin $pin]
      set load_net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      # a pin inside a fence gets its buffers inside it, since the south
      # margin is one fence and legalising had no room outside it there
      set group [[$iterm getInst] getGroup]
      for {set k 0} {$k < $count} {incr k} {
        set buffer [odb::dbInst_create $block $master ${prefix}_$mended]
        if {$group ne "NULL"} { $group addInst $buffer }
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
    # After global routing, the resizer stopped with EST-0104 on edits made
    # after the clock alignment, and the router's incremental mode does not
    # know nets made here: the design is legalised and routed again in full.
    if {$parasitics eq "-global_routing"} {
      detailed_placement
      global_connect
      global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_$round.rpt \
        {*}$::env(GLOBAL_ROUTE_ARGS)
    }
    estimate_parasitics $parasitics
  }
  puts [format "hold: %d buffers at single pins, hold wns %.1f ps at the fast corner" \
    $mended [sta::worst_slack -min -corner fast]]
}
