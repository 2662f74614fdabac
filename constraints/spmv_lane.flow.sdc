# core clock at the functional period
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have one timing view for every corner and take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# drive and load at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# entries and vector writes
set west_inputs [get_ports {ent_valid ent_has_rec ent_value[*] ent_col[*] ent_close ent_win_end vec_valid vec_addr[*] vec_data[*] win_ready}]
set west_outputs [get_ports {ent_credit win_swapped}]
set_input_delay {*}$outside -max 350 $west_inputs
set_input_delay {*}$outside -min 30 $west_inputs
set_output_delay {*}$outside -max 350 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# partials and control
set east_inputs [get_ports {part_credit rst_n}]
set east_outputs [get_ports {part_valid part_value[*] lane_busy lane_error}]
set_input_delay {*}$outside -max 350 $east_inputs
set_input_delay {*}$outside -min 30 $east_inputs
set_output_delay {*}$outside -max 350 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# scan_en stays free here, which times the chains at the functional period
# and gives them hold repair. The minimum delays are those of the shift mode.
set_input_delay {*}$outside -max 350 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 350 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
