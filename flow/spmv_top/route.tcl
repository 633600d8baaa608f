# spmv_top route: antennas, fill, extraction and reports

source flow/lib/common.tcl
source flow/spmv_top/setup.tcl

# Read the detailed routes at both corners, after the repair of routing markers
read_db [flow_dir]/drt.odb
flow_read_corners
flow_read_constraints_on_tree
flow_routing_layers $level

# Check antennas and keep the router's last report
set reports [flow_dir]/reports
file copy -force $reports/drt_drc.rpt $reports/route_drc.rpt
check_antennas -report_file $reports/antenna.rpt

# Fill the rows; the filler cells carry only the supply rails
filler_placement $filler_cells
global_connect
check_placement

flow_save route

# Time on extracted parasitics, read into both corners
extract_parasitics -ext_model_file $tech(rules)
write_spef [flow_dir]/route.spef
read_spef [flow_dir]/route.spef
flow_read_constraints_on_tree
flow_report_clock route_clock
flow_report route
flow_checks route

# Count the routing markers that the last check found, beside the router's own count
set count 0
set channel [open $reports/drt_markers.rpt]
while {[gets $channel line] >= 0} { if {[string match "violation type:*" [string trim $line]]} { incr count } }
close $channel
set channel [open $reports/route_checks.txt a]
puts $channel "routing_markers $count"
close $channel
puts "route: routing_markers $count"
