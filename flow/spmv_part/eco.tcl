# spmv_part ECO

source flow/lib/common.tcl
source flow/spmv_part/setup.tcl

# Read the detailed routes and their extraction at both corners
read_db [flow_dir]/drt.odb
flow_read_corners
read_spef [flow_dir]/drt.spef
flow_read_constraints_on_tree
flow_routing_layers $level

# Repair what extraction shows, and extract again
if {[flow_has_violations [flow_violations]]} {
    flow_eco_repair $level $hold_margin $filler_cells
    extract_parasitics -ext_model_file $tech(rules)
    write_spef [flow_dir]/route.spef
    read_spef [flow_dir]/route.spef
    flow_read_constraints_on_tree
    flow_violations
} else {
    puts "eco: nothing to repair"
    file copy -force [flow_dir]/drt.spef [flow_dir]/route.spef
}

flow_save route
flow_report_clock route_clock
flow_report route
flow_checks route
