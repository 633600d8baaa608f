# Placement

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

# Read the floorplan
read_db [flow_dir]/floorplan.odb
flow_read_libs ss
flow_read_constraints
flow_routing_layers $level

# Place once to learn where the flops are, then stitch the chains by place
global_placement -timing_driven -density $place_density
puts "scan: chain lengths [scan_stitch $scan_chains $scan_excluded BUFx4_ASAP7_75t_L]"

# Bring chain ports that share a foot to the foot nearest their chains
if {[info exists scan_feet]} {
    scan_place_ports $scan_chains $scan_feet M5
}

# Buffer the ports and place again with the chains
buffer_ports -inputs -outputs
global_placement -timing_driven -incremental -density $place_density

# Repair slew, capacitance and fan-out, then setup at the slow corner up to the stage's aim
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
flow_hook ${level}_repair
repair_timing -setup -setup_margin $flow_aim(place)
detailed_placement

# Hold SLVT to its cap and legalize once more
flow_cap_slvt $slvt_cap
detailed_placement
check_placement

estimate_parasitics -placement
flow_report place
flow_save place
