# Global route

source flow/lib/common.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

# Read the clock tree at both corners
read_db [flow_dir]/cts.odb
flow_read_corners
flow_read_constraints_on_tree
flow_routing_layers $level

# Route globally and time on the routes
global_route -verbose -congestion_report_file [flow_dir]/reports/congestion.rpt
estimate_parasitics -global_routing
flow_read_constraints_on_tree
flow_report grt_before

# Repair on the global routes and update them
global_route -start_incremental
flow_hook ${level}_design
if {[info exists control_block_pins]} {
    flow_sharpen_control_nets [flow_control_nets $control_block_pins $control_gates] $control_edge_target $control_drive_sizes
}
repair_design
flow_hook ${level}_repair
repair_timing -setup {*}$flow_grt_setup_options
if {[info exists hold_padded_inputs]} {
    flow_pad_inputs $hold_padded_inputs $hold_margin $flow_aim(grt) $hold_pad_room $hold_pad_cell $hold_pad_fanout
}
repair_timing -hold -hold_margin $hold_margin {*}$flow_hold_options

# Size the control nets' drivers again, because the repairs above add buffers to their trees
if {[info exists control_block_pins]} {
    flow_sharpen_control_nets [flow_control_nets $control_block_pins $control_gates] $control_edge_target $control_drive_sizes
}
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
flow_report_clock grt_clock
flow_report grt
flow_save grt
