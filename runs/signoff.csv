name,figure,value
spmv_part,cell_area_um2,3857.96
spmv_part,core_area_um2,8212.16
spmv_part,die_area_um2,8414.88
spmv_part,excepted_endpoints,0
spmv_part,exceptions,1
spmv_part,hold_slack_ns,0.009519
spmv_part,period_ns,0.909
spmv_part,power_mw,42.5744
spmv_part,setup_slack_ns,0.019919
spmv_part,synth_cells,19389
spmv_part,timed_endpoints,25774
spmv_part,wire_length_um,156773
spmv_top,bench_cycles,2976
spmv_top,bench_idle_end_ns,3395
spmv_top,bench_idle_start_ns,3031
spmv_top,bench_load_end_ns,2081
spmv_top,bench_load_start_ns,427
spmv_top,bench_sustained_nz_per_cycle,13.5
spmv_top,cell_area_um2,13803
spmv_top,core_area_um2,128905
spmv_top,die_area_um2,129686
spmv_top,excepted_endpoints,930
spmv_top,exceptions,13
spmv_top,hold_slack_ns,0.005445
spmv_top,max_delays_ns,29.6816
spmv_top,period_ns,0.909
spmv_top,power_mw,370.376
spmv_top,setup_slack_ns,0.043504
spmv_top,synth_cells,63853
spmv_top,timed_endpoints,90413
spmv_top,wire_length_um,1.07956e+06
