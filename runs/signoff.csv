name,figure,value
spmv_lane,bench_burst_cycles,128
spmv_lane,bench_idle_end_ns,11560.6
spmv_lane,bench_idle_start_ns,9685.6
spmv_lane,bench_load_end_ns,2425
spmv_lane,bench_load_start_ns,550
spmv_lane,bench_nnz_per_kcycle,4000
spmv_lane,bench_tight_nnz_per_kcycle,4000
spmv_lane,cell_area_um2,4037.32
spmv_lane,core_area_um2,12640.9
spmv_lane,die_area_um2,13242.7
spmv_lane,excepted_endpoints,0
spmv_lane,exceptions,2
spmv_lane,hold_slack_ns,0.0065
spmv_lane,period_ns,1.25
spmv_lane,power_mw,59.1864
spmv_lane,setup_slack_ns,0.099834
spmv_lane,synth_cells,26239
spmv_lane,timed_endpoints,13588
spmv_lane,wire_length_um,153581
spmv_top,bench_burst_cycles,128
spmv_top,bench_idle_end_ns,11560.6
spmv_top,bench_idle_start_ns,9685.6
spmv_top,bench_load_end_ns,2425
spmv_top,bench_load_start_ns,550
spmv_top,bench_nnz_per_kcycle,4000
spmv_top,bench_tight_nnz_per_kcycle,4000
spmv_top,cell_area_um2,7484.25
spmv_top,core_area_um2,91917
spmv_top,die_area_um2,93312
spmv_top,excepted_endpoints,396
spmv_top,exceptions,28
spmv_top,hold_slack_ns,0.00295
spmv_top,max_delays_ns,1.25
spmv_top,period_ns,1.25
spmv_top,power_mw,336.837
spmv_top,setup_slack_ns,0.005565
spmv_top,synth_cells,31077
spmv_top,timed_endpoints,33934
spmv_top,wire_length_um,404450
