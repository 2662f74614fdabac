# After the stock repair of slew and load on global-route parasitics, nets
# whose loads read over 75% of the Liberty limit of 320 ps are split (see
# split_loads.tcl), since the routed wires came out slower than the
# estimate. The new nets are made outside the router's incremental mode, so
# the design is legalised and routed again in full.
source [file join [file dirname [info script]] split_loads.tcl]

rename repair_design_helper repair_design_helper_stock
proc repair_design_helper {args} {
  repair_design_helper_stock {*}$args
  estimate_parasitics -global_routing
  set added [split_slow_nets 240 24 BUFx6f_ASAP7_75t_L]
  if {$added} {
    detailed_placement
    global_connect
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_split.rpt \
      {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
  }
  puts "split: $added buffers; [slow_pins 240] load pins over 240 ps, [slow_pins 320] over 320 ps"
}
