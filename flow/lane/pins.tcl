set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

# entries and vector writes, west
set_io_pin_constraint -region left:* -group -pin_names [port_names {ent_*}]
set_io_pin_constraint -region left:* -group -pin_names [port_names {vec_* win_ready win_swapped}]

# partials and control, east, below the partial buffer
set buffer [[ord::get_db] findMaster fakeregfile_64x64]
set east_top [expr {[ord::dbu_to_microns [$core yMax]] - [ord::dbu_to_microns [$buffer getHeight]] - $halo_y}]
set_io_pin_constraint -region right:0-$east_top -group -pin_names [port_names {part_*}]
set_io_pin_constraint -region right:0-$east_top -group -pin_names [port_names {clk rst_n lane_busy lane_error}]

# scan, south, clear of the window banks
set south_left [expr {[ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core dx]] / 3.0 + $halo_x}]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set_io_pin_constraint -region bottom:$south_left-$die_width -group -pin_names [port_names {scan_*}]
