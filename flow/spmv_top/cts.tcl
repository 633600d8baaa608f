# spmv_top clock tree

source flow/lib/common.tcl
source flow/spmv_top/setup.tcl

# Read the placement at both corners, the partitions by their routed views
read_db [flow_dir]/place.odb
flow_read_corners
flow_read_constraints
flow_routing_layers $level

# Build the trees from the clock pins. The core clock enters at the foot of the central channel and runs up it
# to the spine; each partition's clock pin is balanced against the insertion delay that its view gives.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
detailed_placement

# Time with propagated clocks and port delays from the mean arrival
estimate_parasitics -placement
flow_read_constraints_on_tree
flow_report_clock cts_tree
flow_report cts_before

# Repair setup, then hold at both corners. Both keep the stage's setup aim, because hold buffers on the
# stream inputs, whose minimum input delay is 0, otherwise took the top's setup slack to 4 ps (r012). The
# stream bits are padded ahead of their fan-out first, so that the repair finds little left on them.
repair_design
detailed_placement
estimate_parasitics -placement
flow_hook ${level}_repair
repair_timing -setup -setup_margin $flow_aim(cts)
flow_pad_inputs $hold_padded_inputs $hold_margin $flow_aim(cts) $hold_pad_room $hold_pad_cell $hold_pad_fanout
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $flow_aim(cts) {*}$flow_hold_options
detailed_placement
check_placement

estimate_parasitics -placement
flow_report_clock cts_clock
flow_report cts
flow_save cts
