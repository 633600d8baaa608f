# spmv_top routing repair

source flow/lib/common.tcl
source flow/spmv_top/setup.tcl

read_db [flow_dir]/drt.odb
flow_routing_layers $level

# Collect the nets of the routing markers that the checker found on the detailed routes, and the signal
# nets of every cell within 1 um of a marker. The markers lie 2 um from the checker's tile edges and the
# same route gives them again, so the nets around them are routed again too.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set names {}
set boxes {}
set channel [open [flow_dir]/reports/drt_markers.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name]} { lappend names $name }
        }
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend boxes [lmap value [list [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]] { expr {round($value * $units)} }]
    }
}
close $channel
set marked [llength [lsort -unique $names]]

# File the marker areas in bins of 10 um, so that each cell is held only to the areas of its own bin
set bin [expr {10 * $units}]
set bins {}
foreach area $boxes {
    lassign $area x1 y1 x2 y2
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} { dict lappend bins $x,$y $area }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
    if {![dict exists $bins $key]} continue
    foreach area [dict get $bins $key] {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend names [$net getName] }
        }
    }
}
set names [lsort -unique $names]
puts "eco: [llength $boxes] markers on $marked nets; [llength $names] nets to route again with their neighbours"

# Take their wires off and route them again in detail on fresh guides.
# Each round moves some wires off the tile edges and others onto them.
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "marker names net $name, which the layout lacks" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc [flow_dir]/reports/drt_drc.rpt -verbose 1
flow_save drt
