set die [[ord::get_db_block] getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$die_height / 2.0}]
set band [expr {$::env(TOP_CENTRE_BAND) / 2.0}]
set lane [[ord::get_db] findMaster spmv_lane]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set pitch [expr {$lane_height + $::env(TOP_LANE_CHANNEL)}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

proc bits {bus first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

proc span {low high} {
  format "%.3f-%.3f" $low $high
}

# Nonzero stream, west, with each record slot beside the lane that takes it.
# Slots 1 and 2 leave the middle of the edge to the vector stream.
for {set j 0} {$j < 4} {incr j} {
  set low [expr {$::env(TOP_SOUTH_MARGIN) + $j * $pitch}]
  set high [expr {$low + $lane_height}]
  if {$j == 1} {
    set high [expr {$middle - $band}]
  } elseif {$j == 2} {
    set low [expr {$middle + $band}]
  }
  set slot [concat [bits s_nz_tdata [expr {96 * $j}] [expr {96 * $j + 95}]] \
    [bits s_nz_tkeep [expr {12 * $j}] [expr {12 * $j + 11}]]]
  set_io_pin_constraint -region left:[span $low $high] -pin_names $slot
}

# vector load and the nonzero handshake, west at mid-height
set_io_pin_constraint -region left:[span [expr {$middle - $band}] [expr {$middle + $band}]] \
  -pin_names [port_names {s_vec_* s_nz_tuser* s_nz_tlast s_nz_tvalid s_nz_tready}]

# Results, east at mid-height, on both sides of the clock root.
set_io_pin_constraint -region right:[span [expr {$middle - 0.5}] [expr {$middle + 0.5}]] \
  -pin_names {clk rst_n}
set_io_pin_constraint -region right:[span [expr {$middle - $band}] [expr {$middle - 1}]] \
  -pin_names [bits m_res_tdata 0 63]
set_io_pin_constraint -region right:[span [expr {$middle + 1}] [expr {$middle + $band}]] \
  -pin_names [concat [bits m_res_tdata 64 127] m_res_tlast m_res_tvalid m_res_tready]

# register port, south, under the lane column
set_io_pin_constraint -region bottom:[span $::env(TOP_WEST_STRIP) \
  [expr {$::env(TOP_WEST_STRIP) + $lane_width}]] -pin_names [port_names {reg_*}]

# scan, north
set_io_pin_constraint -region top:* -pin_names [port_names {scan_*}]
