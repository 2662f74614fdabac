# Splitting of nets whose loads see slow slews.
#
# In the lane rebuilt from the frozen RTL, sign-off read slews of 322 to
# 330 ps against the Liberty limit of 320 ps on 22 to 30 pins, all loads of
# one placement buffer's net in the accumulator (85 loads, 16 fF of wire).
# The driver's own slew was 17 ps; the loss was in the routed wire. The
# same net read 276 ps on global-route parasitics, where repair_design,
# which works to the limit itself, left it. Each signal net with a load
# over the given slew has its loads split by position into groups of at
# most group_size, each group behind a buffer of its own at its centre.
# Returns the number of buffers added.
proc split_slow_nets {limit group_size buffer_cell} {
  set block [ord::get_db_block]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < 2} continue
    foreach iterm $loads {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        lappend slow $net
        break
      }
    }
  }
  set added 0
  foreach net $slow {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
    set groups [expr {max(2, int(ceil([llength $loads] / double($group_size))))}]
    set loads [lsort -real -index 1 $loads]
    set per [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * $per}] [expr {($g + 1) * $per - 1}]]
      if {![llength $group]} continue
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach load $group {
        lassign $load name x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [get_pins $name]
      }
      set cx [ord::dbu_to_microns [expr {round($sx / [llength $group])}]]
      set cy [ord::dbu_to_microns [expr {round($sy / [llength $group])}]]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $cx $cy] \
        -buffer_name split_$added -net_name split_net_$added
      incr added
    }
    puts "split: [$net getName] split into $groups groups of its [llength $loads] loads"
  }
  return $added
}

# the number of load pins over a slew
proc slow_pins {limit} {
  set count 0
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} { incr count }
  }
  return $count
}
