# Detailed route

source flow/lib/common.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

# Read the global routes at both corners
read_db [flow_dir]/grt.odb
flow_read_corners
flow_read_constraints_on_tree
flow_routing_layers $level

# Route in detail and count what the router left
set reports [flow_dir]/reports
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# Fill the rows; the filler cells carry only the supply rails
filler_placement $filler_cells
global_connect
check_placement

flow_save drt

# Time on extracted parasitics, read into both corners
extract_parasitics -ext_model_file $tech(rules)
write_spef [flow_dir]/drt.spef
read_spef [flow_dir]/drt.spef
flow_read_constraints_on_tree
flow_report drt
