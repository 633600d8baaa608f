name,figure,value
spmv_part,cell_area_um2,3866.57
spmv_part,core_area_um2,8312
spmv_part,die_area_um2,8515.65
spmv_part,excepted_endpoints,0
spmv_part,exceptions,2
spmv_part,hold_slack_ns,0.008846
spmv_part,period_ns,0.909
spmv_part,power_mw,42.7437
spmv_part,setup_slack_ns,0.013702
spmv_part,synth_cells,19389
spmv_part,timed_endpoints,20698
spmv_part,wire_length_um,159282
