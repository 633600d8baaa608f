# Block views for the level above

source flow/lib/common.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

set corner $::env(FLOW_CORNER)
set dir [flow_dir]/views
file mkdir $dir

# Read one corner a session, since with several loaded the fast view takes the slow clock-to-output.
# At the top, the partitions' views of the same corner come in with the cell libraries.
read_db [flow_dir]/route.odb
flow_read_libs $corner
puts "views: $level $corner: [llength [flow_block_views lib_$corner]] block views"

# Time the views from a copy of the constraints without driving cells, which the model would count into every arc
set source [open $::env(FLOW_SDC)]
set copy [open $dir/views_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $source
close $copy
set ::env(FLOW_SDC) $dir/views_$corner.sdc
read_spef [flow_dir]/route.spef
flow_read_constraints_on_tree 1

write_timing_model -library_name ${level}_$corner -cell_name $level $dir/${level}_$corner.lib
puts "views: wrote $dir/${level}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $dir/$level.lef
    puts "views: wrote $dir/$level.lef"
}
