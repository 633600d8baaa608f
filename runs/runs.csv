run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
r000,spmv_part,synth,,,,,,4291.5,runs/r000_first_synthesis.rst
r000,spmv_top,synth,,,,,,50107,runs/r000_first_synthesis.rst
r001,spmv_part,place,34.8,0,,,,4895,runs/r001_first_placement.rst
r001,spmv_top,place,20.2,0,,,,108627,runs/r001_first_placement.rst
r002,spmv_part,cts,21.6,0,10.0,,,5026,runs/r002_partition_first_pass.rst
r002,spmv_part,grt,14.4,0,10.5,0,,5052,runs/r002_partition_first_pass.rst
r002,spmv_part,route,17.9,0,8.8,,0,5052,runs/r002_partition_first_pass.rst
r003,spmv_part,route,,,,0,647,5015,runs/r003_bank_pin_access.rst
r004,spmv_part,place,38.0,0,,,,4882,runs/r004_partition_routed.rst
r004,spmv_part,cts,6.7,0,10.0,,,4996,runs/r004_partition_routed.rst
r004,spmv_part,grt,11.3,0,10.0,0,,5015,runs/r004_partition_routed.rst
r004,spmv_part,route,16.0,0,10.3,,0,5015,runs/r004_partition_routed.rst
r004,spmv_part,signoff,21.5,0,10.1,,0,5015,runs/r004_partition_routed.rst
r005,spmv_top,place,17.3,0,,,,81200,runs/r005_top_routed.rst
r005,spmv_top,cts,7.6,0,10.0,,,81926,runs/r005_top_routed.rst
r005,spmv_top,grt,4.9,0,10.1,0,,84017,runs/r005_top_routed.rst
r005,spmv_top,route,27.3,0,8.4,,0,84017,runs/r005_top_routed.rst
r005,spmv_top,signoff,38.8,0,8.9,,,84017,runs/r005_top_routed.rst
r006,spmv_part,place,37.6,0,,,,4884,runs/r006_rebuild.rst
r006,spmv_part,cts,22.9,0,10.0,,,5004,runs/r006_rebuild.rst
r006,spmv_part,grt,6.6,0,10.1,0,,5035,runs/r006_rebuild.rst
r006,spmv_part,route,9.6,0,9.4,,0,5035,runs/r006_rebuild.rst
r006,spmv_part,signoff,15.5,0,9.5,,0,5035,runs/r006_rebuild.rst
r006,spmv_top,place,17.3,0,,,,81221,runs/r006_rebuild.rst
r006,spmv_top,cts,-4.6,-20.9,10.0,,,81922,runs/r006_rebuild.rst
r006,spmv_top,grt,4.7,0,10.1,0,,83750,runs/r006_rebuild.rst
r006,spmv_top,route,30.9,0,9.2,,0,83750,runs/r006_rebuild.rst
r007,spmv_part,route,8.1,0,9.0,,0,,runs/r007_partition_ir.rst
r008,spmv_top,route,19.5,0,1.2,0,0,83788,runs/r008_top_signoff.rst
r009,spmv_part,place,37.2,0,,,,4862,runs/r009_grid_outline_rc.rst
r009,spmv_part,cts,27.4,0,10.2,,,5008,runs/r009_grid_outline_rc.rst
r009,spmv_part,grt,9.1,0,10.1,0,,5034,runs/r009_grid_outline_rc.rst
r009,spmv_part,route,11.6,0,9.6,,0,5034,runs/r009_grid_outline_rc.rst
r009,spmv_part,signoff,19.3,0,9.4,,0,5034,runs/r009_grid_outline_rc.rst
r009,spmv_top,place,19.8,0,,,,80722,runs/r009_grid_outline_rc.rst
r009,spmv_top,cts,18.0,0,10.0,,,80978,runs/r009_grid_outline_rc.rst
r009,spmv_top,grt,6.2,0,10.0,0,,82694,runs/r009_grid_outline_rc.rst
r009,spmv_top,route,16.2,0,9.6,,0,82694,runs/r009_grid_outline_rc.rst
r010,spmv_part,place,29.2,0,,,,4851,runs/r010_measured_capacitance.rst
r010,spmv_part,cts,18.0,0,10.0,,,4992,runs/r010_measured_capacitance.rst
r010,spmv_part,grt,10.1,0,10.4,0,,5022,runs/r010_measured_capacitance.rst
r010,spmv_part,route,12.5,0,10.0,,0,5022,runs/r010_measured_capacitance.rst
r010,spmv_part,signoff,18.3,0,9.9,,0,5022,runs/r010_measured_capacitance.rst
r010,spmv_top,place,28.0,0,,,,80679,runs/r010_measured_capacitance.rst
r010,spmv_top,cts,28.7,0,9.9,,,81113,runs/r010_measured_capacitance.rst
r010,spmv_top,grt,39.8,0,10.8,0,,82919,runs/r010_measured_capacitance.rst
r010,spmv_top,route,46.0,0,10.0,,0,82919,runs/r010_measured_capacitance.rst
r010,spmv_top,signoff,54.0,0,10.0,,0,82919,runs/r010_measured_capacitance.rst
r011,spmv_top,route,45.9,0,10.0,,0,82919,runs/r011_routing_check.rst
r012,spmv_part,place,55.4,0,,,,4886,runs/r012_channels_eco.rst
r012,spmv_part,cts,22.3,0,10.0,,,5010,runs/r012_channels_eco.rst
r012,spmv_part,grt,10.8,0,10.0,0,,5030,runs/r012_channels_eco.rst
r012,spmv_part,route,11.5,0,9.6,,0,5030,runs/r012_channels_eco.rst
r012,spmv_top,place,47.2,0,,,,80650,runs/r012_channels_eco.rst
r012,spmv_top,cts,16.8,0,10.0,,,81101,runs/r012_channels_eco.rst
r012,spmv_top,grt,24.5,0,10.2,0,,82945,runs/r012_channels_eco.rst
r012,spmv_top,route,33.3,0,8.6,,0,82945,runs/r012_channels_eco.rst
r013,spmv_part,grt,13.1,0,9.8,0,,5030,runs/r013_short_net_estimate.rst
r013,spmv_part,route,13.0,0,10.4,,0,5030,runs/r013_short_net_estimate.rst
r012,spmv_part,signoff,19.9,0,9.5,,0,5030,runs/r012_channels_eco.rst
r012,spmv_top,signoff,43.0,0,8.4,,0,82945,runs/r012_channels_eco.rst
r014,spmv_top,place,45.5,0,,,,80660,runs/r014_top_grid.rst
r014,spmv_top,cts,33.6,0,10.0,,,81077,runs/r014_top_grid.rst
r014,spmv_top,grt,29.8,0,10.1,0,,82985,runs/r014_top_grid.rst
r014,spmv_top,route,32.8,0,7.3,,0,82985,runs/r014_top_grid.rst
r014,spmv_part,signoff,19.9,0,9.5,,0,5030,runs/r014_top_grid.rst
r014,spmv_top,signoff,43.4,0,9.4,,0,82985,runs/r014_top_grid.rst
r015,spmv_part,place,55.4,0,,,,4886,runs/r015_buffer_recovery.rst
r015,spmv_part,cts,22.3,0,10.0,,,5010,runs/r015_buffer_recovery.rst
r015,spmv_part,grt,10.8,0,10.0,0,,5030,runs/r015_buffer_recovery.rst
r015,spmv_part,route,11.5,0,9.6,,0,5030,runs/r015_buffer_recovery.rst
r015,spmv_top,place,45.5,0,,,,80660,runs/r015_buffer_recovery.rst
r015,spmv_top,cts,33.6,0,10.0,,,80791,runs/r015_buffer_recovery.rst
r015,spmv_top,grt,14.0,0,9.9,0,,81030,runs/r015_buffer_recovery.rst
r015,spmv_top,route,25.3,0,3.7,,0,81030,runs/r015_buffer_recovery.rst
r015,spmv_part,signoff,19.9,0,9.5,,0,5030,runs/r015_buffer_recovery.rst
r015,spmv_top,signoff,37.5,0,3.6,,0,81030,runs/r015_buffer_recovery.rst
r016,spmv_part,place,55.4,0,,,,4886,runs/r016_crossing_repair.rst
r016,spmv_part,cts,22.3,0,10.0,,,5010,runs/r016_crossing_repair.rst
r016,spmv_part,grt,10.8,0,10.0,0,,5030,runs/r016_crossing_repair.rst
r016,spmv_part,route,11.5,0,9.6,,0,5030,runs/r016_crossing_repair.rst
r016,spmv_top,place,44.2,0,,,,80638,runs/r016_crossing_repair.rst
r016,spmv_top,cts,11.7,0,10.0,,,81157,runs/r016_crossing_repair.rst
r016,spmv_top,grt,13.8,0,9.5,0,,81341,runs/r016_crossing_repair.rst
r016,spmv_top,route,21.7,0,7.2,,0,81341,runs/r016_crossing_repair.rst
r016,spmv_part,signoff,19.9,0,9.5,,0,5030,runs/r016_crossing_repair.rst
r016,spmv_top,signoff,43.5,0,5.4,,0,81341,runs/r016_crossing_repair.rst
r017,spmv_part,place,55.4,0,,,,4886,runs/r017_crossing_figures.rst
r017,spmv_part,cts,22.3,0,10.0,,,5010,runs/r017_crossing_figures.rst
r017,spmv_part,grt,10.8,0,10.0,0,,5030,runs/r017_crossing_figures.rst
r017,spmv_part,route,11.5,0,9.6,,0,5030,runs/r017_crossing_figures.rst
r017,spmv_top,place,44.2,0,,,,80638,runs/r017_crossing_figures.rst
r017,spmv_top,cts,11.7,0,10.0,,,81157,runs/r017_crossing_figures.rst
r017,spmv_top,grt,13.8,0,9.5,0,,81341,runs/r017_crossing_figures.rst
r017,spmv_top,route,21.7,0,7.2,,0,81341,runs/r017_crossing_figures.rst
r017,spmv_part,signoff,19.9,0,9.5,,0,5030,runs/r017_crossing_figures.rst
r017,spmv_top,signoff,43.5,0,5.4,,0,81341,runs/r017_crossing_figures.rst
