# Top repair settings

# Let setup repair spend area: the zones and spine are mostly free, so cell area counts for little there
set_opt_config -area_per_period 10

# Change only the cells of failing paths on global routes, since the repair otherwise resizes and swaps
# thousands of cells on paths that meet, and the faster cells then need hold buffers
set flow_grt_setup_options {-few_cells}

# Pad only the ends that miss the hold margin, since the repair otherwise pads ends that meet it too
set flow_hold_options {-hold_missed_only}
