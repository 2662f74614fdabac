# both clocks at the shift period
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have one timing view for every corner, so they take 10%.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drive and load at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# every port at half the shift period
set core_chains {}
for {set k 0} {$k < 40} {incr k} {
  if {$k != 7} { lappend core_chains $k }
}
set core_inputs [get_ports [concat {s_nz_tdata[*] s_nz_tkeep[*] s_nz_tuser* s_nz_tlast s_nz_tvalid s_vec_tdata[*] s_vec_tlast s_vec_tvalid m_res_tready scan_en} \
  [lmap k $core_chains {format {scan_in[%d]} $k}]]]
set core_outputs [get_ports [concat {s_nz_tready s_vec_tready m_res_tdata[*] m_res_tlast m_res_tvalid} \
  [lmap k $core_chains {format {scan_out[%d]} $k}]]]
set_input_delay {*}$outside -max 5000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 5000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 5000 $reg_inputs
set_input_delay {*}$register_side -min 0 $reg_inputs
set_output_delay {*}$register_side -max 5000 $reg_outputs
set_output_delay {*}$register_side -min 0 $reg_outputs
# chain 7 holds the reg_clk flops alone and shifts on reg_clk, so its ports
# count from reg_clk, as in the functional and flow constraints
set_input_delay {*}$register_side -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_side -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[7]}]

# register port crossings
set host_request [get_pins {u_regport/u_host/request$*/CLK}]
set request_sync [get_pins {u_regport/u_core/u_request_sync/stage1*/D}]
# The request enters the core through a two-flop synchronizer, so only its wire is bounded.
set_max_delay 1250 -ignore_clock_latency -from $host_request -to $request_sync
# no hold relation between asynchronous clocks
set_false_path -hold -from $host_request -to $request_sync

set host_fields [get_pins {u_regport/u_host/request_write*/CLK u_regport/u_host/request_addr*/CLK u_regport/u_host/request_wdata*/CLK}]
set core_fields [get_pins {u_regport/u_core/access_write*/D u_regport/u_core/access_addr*/D u_regport/u_core/access_wdata*/D}]
# Address, write flag and write data are held from before the request rises and
# sampled after its synchronizer, so one core period bounds their skew.
set_max_delay 1250 -ignore_clock_latency -from $host_fields -to $core_fields
# no hold relation between asynchronous clocks
set_false_path -hold -from $host_fields -to $core_fields

set core_acknowledge [get_pins {u_regport/u_core/acknowledge*/CLK}]
set acknowledge_sync [get_pins {u_regport/u_host/u_ack_sync/stage1*/D}]
# The acknowledge returns through a two-flop synchronizer in reg_clk.
set_max_delay 1250 -ignore_clock_latency -from $core_acknowledge -to $acknowledge_sync
# no hold relation between asynchronous clocks
set_false_path -hold -from $core_acknowledge -to $acknowledge_sync

set core_read_data [get_pins {u_regport/u_core/read_data*/CLK}]
set host_read_data [get_pins {u_regport/u_host/reg_rdata*/D}]
# Read data is held while the acknowledge is high and captured once the
# synchronized acknowledge is seen, so it needs the same bound only.
set_max_delay 1250 -ignore_clock_latency -from $core_read_data -to $host_read_data
# no hold relation between asynchronous clocks
set_false_path -hold -from $core_read_data -to $host_read_data

# asynchronous resets
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$register_side 0 [get_ports reg_rst_n]
# rst_n clears the core's reset synchronizer and its copy in reg_clk, which
# release it, so only the wire to their clear pins is bounded.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# assertion is asynchronous and release is synchronized, so no removal check
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n clears the register side's reset synchronizer, bounded alike.
set_max_delay 1250 -ignore_clock_latency -from [get_ports reg_rst_n]
# assertion is asynchronous and release is synchronized, so no removal check
set_false_path -hold -from [get_ports reg_rst_n]
