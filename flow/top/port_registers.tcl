# The top's port registers: the flops on paths from and to its data ports.
# Sourced by the ECO in both rounds (ECO_PORT_TCL): the first levels their
# clocks (port_level.tcl), the second keeps each within its distance of
# their mean when it moves a clock for hold.

# data ports: clocks, resets, scan and test ports aside
proc level_data_ports {ports} {
  set kept {}
  foreach port $ports {
    if {![regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_|test_mode)} [get_full_name $port]]} {
      lappend kept $port
    }
  }
  return $kept
}

# clock pin of a flop of the core clock, or nothing
proc level_clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} { return "" }
  set name [get_full_name $cell]
  if {![regexp {^(SDF|DFF|ASYNC)} [get_property $cell ref_name]]} { return "" }
  if {[string match u_regport/u_host/* $name] || [string match *sync* $name]} { return "" }
  get_pins -quiet $name/CLK
}

# clock pins of the flops on paths from and to the data ports
proc port_register_pins {} {
  set found [dict create]
  foreach pin [get_fanout -from [level_data_ports [all_inputs]] -endpoints_only -flat] {
    set clock [level_clock_pin $pin]
    if {$clock ne ""} { dict set found [get_full_name $clock] $clock }
  }
  foreach pin [get_fanin -to [level_data_ports [all_outputs]] -startpoints_only -flat] {
    set clock [level_clock_pin $pin]
    if {$clock ne ""} { dict set found [get_full_name $clock] $clock }
  }
  dict values $found
}

# Clock arrival of a flop at a corner. The timer gives a pin's latest
# arrival over the corners loaded and its earliest, which with the slow and
# the fast corner are the slow and the fast one's. (A search from the flop,
# find_timing_paths -from, left the timer's worst slack wrong afterwards:
# -1162.7 ps of setup that a fresh load read as +6.1.)
proc port_clock_arrival {cell corner} {
  if {$::env(CORNERS) ne "slow fast"} { error "eco ports: corners $::env(CORNERS), not slow and fast" }
  set pin [get_pins [get_full_name $cell]/CLK]
  switch $corner {
    slow { get_property $pin arrival_max_rise }
    fast { get_property $pin arrival_min_rise }
    default { error "eco ports: no corner $corner" }
  }
}

# mean clock arrival of the port registers at a corner
proc port_mean_arrival {corner} {
  set total 0.0
  set count 0
  foreach pin [port_register_pins] {
    set arrival [port_clock_arrival [get_cells -of_objects $pin] $corner]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} { error "eco ports: no port register has a clock arrival" }
  expr {$total / $count}
}
