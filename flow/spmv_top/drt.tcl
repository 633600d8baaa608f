# spmv_top detailed route

source flow/lib/common.tcl
source flow/spmv_top/setup.tcl

# Read the global routes at both corners
read_db [flow_dir]/grt.odb
flow_read_corners
flow_read_constraints_on_tree
flow_routing_layers $level

# Route in detail and count what the router left
detailed_route -output_drc [flow_dir]/reports/drt_drc.rpt -verbose 1
flow_save drt
