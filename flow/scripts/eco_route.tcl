# Detailed routing of an ECO round with the flow's routing options. The
# router names a pin without access (DRT-1231) only in the log, and that
# pin's net is then routed again, at most three times.
proc eco_detailed_route {drc_report} {
  set block [ord::get_db_block]
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set route_args [concat [list -output_drc $drc_report] $route_args -verbose 1]
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} break
    set pin ""
    if {[file exists $log]} {
      set handle [open $log]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
      close $handle
      set pin [lindex $pins end]
    }
    if {$attempt >= 3 || $pin eq ""} { error "eco: detailed routing failed: $message" }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on $pin: $message" }
    puts "eco: routing stopped on $pin, whose net is routed again"
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  if {![design_is_routed]} { error "eco: the design has unrouted nets" }
}
