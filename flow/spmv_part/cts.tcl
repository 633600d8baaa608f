# spmv_part clock tree

source flow/lib/common.tcl
source flow/spmv_part/setup.tcl

# Read the placement at both corners
read_db [flow_dir]/place.odb
flow_read_corners
flow_read_constraints
flow_routing_layers $level

# Take the banks off the clock net, since the tree builder would give them a macro tree of their own, clocked early
set detached [flow_detach_clock_pins $bank_master {rclk wclk}]

# Build the tree from the clock pin; the root gate's enable register is balanced with the gated registers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Hang the banks on the register tree and legalize
flow_attach_clock_pins $detached $bank_clock_buffer
detailed_placement

# Time with propagated clocks and port delays from the mean arrival
estimate_parasitics -placement
flow_read_constraints_on_tree
flow_report_clock cts_tree
flow_report cts_before

# Repair setup, then hold at both corners. Both keep the stage's setup aim, because hold buffers on the
# stream inputs, whose minimum input delay is 0, otherwise took the top's setup slack to 4 ps (r012).
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow_aim(cts)
repair_timing -hold -hold_margin $hold_margin -setup_margin $flow_aim(cts)
detailed_placement
check_placement

estimate_parasitics -placement
flow_report_clock cts_clock
flow_report cts
flow_save cts
