# The top's clock structure ahead of the tree builder. The root gates stand
# in their fence beside the clk pin. Every clock branch that reaches the
# west strip leaves the east strip through the channel between lanes 1 and
# 2 on a trunk of repeaters placed in the channel, since M7, the only layer
# over a lane, runs north-south, and a tree drawn straight across a lane was
# routed round its end. The builder then grows a tree below each trunk's
# tap in the west strip, and below each branch head in the east strip, and
# nowhere else.
set block [ord::get_db_block]
set lane1 [[$block findInst u_lane1] getBBox]
set lane2 [[$block findInst u_lane2] getBBox]
set ::trunk_channel_y [expr {([$lane1 yMax] + [$lane2 yMin]) / 2}]
set ::trunk_start [expr {[$lane1 xMax] + [ord::microns_to_dbu 2]}]
set ::trunk_end [expr {[$lane1 xMin] - [ord::microns_to_dbu 4]}]
set split_x [expr {([$lane1 xMin] + [$lane1 xMax]) / 2}]

proc is_root_gate {inst} {
  regexp {^u_gate_[a-z0-9]+/u_icg$} [$inst getName]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc load_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return $x
}

# a buffer on a new clock net, whose loads move from their old net
proc clock_buffer {name location input loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# Repeaters at most 40 um apart along the channel, from its east mouth to the
# west strip. Each trunk takes a row of its own.
proc build_trunk {name source loads row} {
  set y [expr {$::trunk_channel_y + ($row - 2) * 2 * [ord::microns_to_dbu 0.27]}]
  set start $::trunk_start
  set end $::trunk_end
  set count [expr {int(ceil(($start - $end) / double([ord::microns_to_dbu 40]))) + 1}]
  set net $source
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {round($start - ($start - $end) * $i / double($count - 1))}]
    set moved [expr {$i == $count - 1 ? $loads : {}}]
    set net [clock_buffer ${name}_$i [list $x $y] $net $moved]
  }
  puts [format "clock trunk %s: %d repeaters to %d loads in the west strip" $name $count [llength $loads]]
  return $net
}

# The branches leave from the clk port's net and from the unit gates. The
# lane gates drive their lanes' clk pins through repeaters of their own.
set root_net [[$block findBTerm clk] getNet]
set sources [list root $root_net]
foreach unit {inbuf dist vecload rowq collect} {
  set gate [$block findInst u_gate_$unit/u_icg]
  lappend sources $unit [[$gate findITerm GCLK] getNet]
}

# The stream input registers ahead of the unit gates take their own trunk,
# so that their tree can be set a little ahead of the flops' mean: their
# inputs count from that mean with no minimum delay, and on the shared west
# tree 512 of them missed hold by up to 120 ps.
set port_registers {^u_inbuf/(port_valid|in_data|in_flags)|^u_vecload/(port_valid|beat_count|in_data|in_addr|in_last|in_short)}

# a load that clocks stream input registers, itself or through a clock gate
proc clocks_port_registers {iterm pattern} {
  set inst [$iterm getInst]
  if {[regexp $pattern [$inst getName]]} { return 1 }
  if {![string match ICG* [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach load [clock_loads $net] {
    if {[regexp $pattern [[$load getInst] getName]]} { return 1 }
  }
  return 0
}

set ::clock_tree_nets {}
set row 0
foreach {name net} $sources {
  set west {}
  set ports {}
  set east {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {$name eq "root" && [is_root_gate $inst]} continue
    if {$name eq "root" && [clocks_port_registers $iterm $port_registers]} {
      lappend ports $iterm
    } elseif {[load_x $iterm] < $split_x} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }
  if {[llength $ports]} {
    lappend ::clock_tree_nets [build_trunk clktrunk_ports $net $ports $row]
    incr row
  }
  if {[llength $west]} {
    lappend ::clock_tree_nets [build_trunk clktrunk_$name $net $west $row]
    incr row
  }

  # The root net keeps only the root gates and the branch heads, so the
  # builder is not asked to balance the gates against the flops.
  set driver [expr {$name eq "root" ? [$block findBTerm clk] : [$block findInst u_gate_$name/u_icg]}]
  if {[llength $east] && ($name eq "root" || [llength $west])} {
    if {$name eq "root"} {
      set box [[$block findInst u_gate_collect/u_icg] getBBox]
    } else {
      set box [$driver getBBox]
    }
    set location [list [expr {[$box xMin] - [ord::microns_to_dbu 3]}] [$box yMin]]
    lappend ::clock_tree_nets [clock_buffer clkhead_$name $location $net $east]
  } elseif {[llength $east]} {
    lappend ::clock_tree_nets $net
  }
}

# Clock gates inside the units, and the register port's own clock.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [is_root_gate $inst]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend ::clock_tree_nets $net }
}
lappend ::clock_tree_nets [[$block findBTerm reg_clk] getNet]

if {[info exists ::env(TOP_CLOCK_NETS_LISTED)]} {
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -clk_nets [join [lmap net $::clock_tree_nets {$net getName}] " "]]
  puts "clock: the builder grows trees below [llength $::clock_tree_nets] nets"
}
