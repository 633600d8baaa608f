# spmv_top routing repair

source flow/lib/common.tcl
source flow/spmv_top/setup.tcl

read_db [flow_dir]/drt.odb
flow_routing_layers $level

# Collect the nets of the routing markers that the checker found on the detailed routes
set block [ord::get_db_block]
set names {}
set channel [open [flow_dir]/reports/drt_markers.rpt]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} { lappend names $name }
    }
}
close $channel
set names [lsort -unique $names]
puts "eco: [llength $names] nets to route again"

# Take their wires off and route them again in detail on fresh guides.
# The router's own check passes these wires, so each round clears only some of them.
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "marker names net $name, which the layout lacks" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc [flow_dir]/reports/drt_drc.rpt -verbose 1
flow_save drt
