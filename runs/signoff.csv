name,figure,value
spmv_part,cell_area_um2,3849.35
spmv_part,core_area_um2,8212.16
spmv_part,die_area_um2,8414.88
spmv_part,excepted_endpoints,0
spmv_part,exceptions,2
spmv_part,hold_slack_ns,0.00993
spmv_part,period_ns,0.909
spmv_part,power_mw,42.853
spmv_part,setup_slack_ns,0.018347
spmv_part,synth_cells,19389
spmv_part,timed_endpoints,20698
spmv_part,wire_length_um,155189
