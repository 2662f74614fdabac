`verilator_config

// scan_en reaches the clock gates that synthesis infers, and the chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/spmv_lane.sv" -match "*scan_*"

lint_off -rule UNUSEDPARAM -file "*/rtl/common/spmv_pkg.sv"
