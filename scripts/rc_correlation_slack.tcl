# Endpoint slack of the partition at the slow corner

source build/flow/tech/tech.tcl
set stage $::env(CORRELATION_STAGE)
set dir build/flow/spmv_part

# Read one stage of the layout and the slow libraries
puts "rc_correlation: $stage: reading $dir/$stage.odb"
read_db $dir/$stage.odb
foreach path $tech(libs,ss) { read_liberty $path }
foreach path $tech(macro_libs) { read_liberty $path }

# Constrain with the tree built
set ::clock_tree_built 1
read_sdc constraints/spmv_part/func.sdc
source $tech(rc)
set_propagated_clock [all_clocks]

# Take wire parasitics from the global routes or from extraction
if {$stage eq "grt"} {
    puts "rc_correlation: $stage: parasitics estimated from the global routes"
    estimate_parasitics -global_routing
} else {
    puts "rc_correlation: $stage: parasitics from $::env(CORRELATION_SPEF)"
    read_spef $::env(CORRELATION_SPEF)
}

# Write the worst setup slack of every endpoint
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set channel [open $::env(CORRELATION_OUT) w]
foreach path $paths {
    puts $channel "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $channel
puts "rc_correlation: $stage: [llength $paths] endpoints in $::env(CORRELATION_OUT)"
puts [format "rc_correlation: %s: setup WNS %.1f ps" $stage [sta::worst_slack -max]]
