# spmv_top ECO

source flow/lib/common.tcl
source flow/spmv_top/setup.tcl

# Read the detailed routes and their extraction at both corners
read_db [flow_dir]/drt.odb
flow_read_corners
read_spef [flow_dir]/drt.spef
flow_read_constraints_on_tree
flow_routing_layers $level

# Route again, on fresh global routes, every net whose metal the wiring check faults, such as a clock
# leaf that the router closed into a loop on M1 (r015), and extract again
set spef [flow_dir]/drt.spef
flow_hook ${level}_wiring
if {[info exists faulty_nets] && [llength $faulty_nets]} {
    global_route -start_incremental
    foreach net $faulty_nets { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    detailed_route -output_drc [flow_dir]/reports/route_drc.rpt -verbose 1
    set spef [flow_dir]/wiring.spef
    extract_parasitics -ext_model_file $tech(rules)
    write_spef $spef
    read_spef $spef
    flow_read_constraints_on_tree
    puts "eco: [llength $faulty_nets] nets with wiring faults routed again, [check_wiring] faults left"
}

# Find the control nets whose extracted edge is over the ECO's aim, which the global routes can underestimate
set control_over [flow_nets_over_slew [flow_control_nets $control_block_pins $control_gates] $control_eco_target]
puts "eco: [llength $control_over] control nets with an edge over $control_eco_target ps"

# Size those nets' drivers alone, repair what extraction shows, and extract again
set repair [flow_has_violations [flow_violations]]
if {$repair || [llength $control_over]} {
    if {[llength $control_over]} {
        flow_eco_control $control_over $control_eco_target $control_drive_sizes $filler_cells
    }
    if {$repair} {
        flow_eco_repair $level $hold_margin $filler_cells
    }
    extract_parasitics -ext_model_file $tech(rules)
    write_spef [flow_dir]/route.spef
    read_spef [flow_dir]/route.spef
    flow_read_constraints_on_tree
    flow_violations
} else {
    puts "eco: nothing to repair"
    file copy -force $spef [flow_dir]/route.spef
}

flow_save route
flow_report_clock route_clock
flow_report route
flow_checks route
