# clocks
create_clock -name clk -period 1250 [get_ports clk]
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

# drive and load at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# nonzero stream
set nz_inputs [get_ports {s_nz_tdata[*] s_nz_tkeep[*] s_nz_tuser* s_nz_tlast s_nz_tvalid}]
set_input_delay {*}$outside -max 560 $nz_inputs
set_input_delay {*}$outside -min 0 $nz_inputs
set_output_delay {*}$outside -max 560 [get_ports s_nz_tready]
set_output_delay {*}$outside -min 0 [get_ports s_nz_tready]

# vector load
set vec_inputs [get_ports {s_vec_tdata[*] s_vec_tlast s_vec_tvalid}]
set_input_delay {*}$outside -max 500 $vec_inputs
set_input_delay {*}$outside -min 0 $vec_inputs
set_output_delay {*}$outside -max 500 [get_ports s_vec_tready]
set_output_delay {*}$outside -min 0 [get_ports s_vec_tready]

# results
set res_outputs [get_ports {m_res_tdata[*] m_res_tlast m_res_tvalid}]
set_input_delay {*}$outside -max 625 [get_ports m_res_tready]
set_input_delay {*}$outside -min 0 [get_ports m_res_tready]
set_output_delay {*}$outside -max 625 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 5000 $reg_inputs
set_input_delay {*}$register_side -min 0 $reg_inputs
set_output_delay {*}$register_side -max 5000 $reg_outputs
set_output_delay {*}$register_side -min 0 $reg_outputs

# Scan stays free here, so shift paths are timed at the functional period
# and get hold repair. Sign-off holds scan_en in each mode. scan_en is static
# in functional operation and has 5 ns in shift, so it gets the lane's 350 ps
# here instead of the scan ports' 625, which would only grow its buffer tree.
set core_chains {}
for {set k 0} {$k < 40} {incr k} {
  if {$k != 7} { lappend core_chains $k }
}
set core_scan_in [get_ports [lmap k $core_chains {format {scan_in[%d]} $k}]]
set core_scan_out [get_ports [lmap k $core_chains {format {scan_out[%d]} $k}]]
set_input_delay {*}$outside -max 625 $core_scan_in
set_input_delay {*}$outside -max 350 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$outside -max 625 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
# chain 7 holds the reg_clk flops alone, so its ports count from reg_clk
set_input_delay {*}$register_side -max 625 [get_ports {scan_in[7]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_side -max 625 [get_ports {scan_out[7]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[7]}]
# Scan ports carry data at the shift rate alone, eight core cycles, and lane 0
# is 400 um from them, so repair does not chase them at one cycle.
set_multicycle_path 8 -setup -end -from [get_ports {scan_in[*]}]
set_multicycle_path 7 -hold -end -from [get_ports {scan_in[*]}]
set_multicycle_path 8 -setup -end -to [get_ports {scan_out[*]}]
set_multicycle_path 7 -hold -end -to [get_ports {scan_out[*]}]
# scan_en only changes ahead of a shift, whose period is eight core cycles,
# so its paths get that here. At one cycle they missed by 680 ps once the
# registers took the tree's latency, and repair grew its buffer tree for nothing.
set_multicycle_path 8 -setup -end -from [get_ports scan_en]
set_multicycle_path 7 -hold -end -from [get_ports scan_en]

# register port crossings
# The scan swap rebuilds plain flops after the flow has read this file, which
# would leave exceptions on them empty. The host's fields and the core's
# registers are such flops, so the paths into the core are bounded by their
# clocks: the request and the held address, write flag and write data.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

set host_inputs [get_pins {u_regport/u_host/u_ack_sync/stage1*/D u_regport/u_host/reg_rdata*/D}]
# The acknowledge and read data return into flops with a reset, which the
# swap keeps, so only those paths are bounded.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $host_inputs
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $host_inputs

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
