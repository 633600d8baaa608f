# spmv_top floorplan

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/spmv_top/setup.tcl

# Read the netlist with the partition's views
flow_read_lefs
flow_read_libs ss
read_verilog $::env(FLOW_NETLIST)
link_design $level
flow_read_constraints

# Outline and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $tech(site)
source $tech(tracks)
flow_routing_layers $level

# Place the partitions, found by master in name order: the top row west to east, then the bottom row
set blocks [flow_insts_of $block_master]
set places [expr {[llength $block_columns] * [llength $block_rows] / 2}]
if {[llength $blocks] != $places} { error "expected $places $block_master, found [llength $blocks]" }

# Hold the partition's view to the outline that the settings assume
set master [[ord::get_db] findMaster $block_master]
set units [[ord::get_db_block] getDbUnitsPerMicron]
if {abs([$master getWidth] - round($block_width * $units)) > 0 || abs([$master getHeight] - round($block_height * $units)) > 0} {
    error "$block_master is [expr {[$master getWidth] / double($units)}] by [expr {[$master getHeight] / double($units)}] um, the settings assume $block_width by $block_height"
}

set index 0
foreach {y orientation} $block_rows {
    foreach x $block_columns {
        set inst [lindex $blocks $index]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts "partition [$inst getName] at $x $y $orientation"
        incr index
    }
}

# Cut rows around the partitions and add well taps
tapcell -distance 25 -tapcell_master $tech(tap) -endcap_master $tech(tap) -halo_width_x $block_halo -halo_width_y $block_halo

# Keep the channels between partitions free of logic: drop their rows and end caps, and block them
set master [[ord::get_db] findMaster $block_master]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$master getWidth] * 1.0 / $units}]
set height [expr {[$master getHeight] * 1.0 / $units}]
set channels {}
foreach {y orientation} $block_rows {
    foreach west [lrange $block_columns 0 end-1] east [lrange $block_columns 1 end] {
        lappend channels [list [expr {$west + $width}] $y $east [expr {$y + $height}]]
    }
}
foreach channel $channels {
    lassign [lmap value $channel { expr {round($value * $units)} }] x1 y1 x2 y2
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} { odb::dbRow_destroy $row }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { odb::dbInst_destroy $inst }
    }
    create_blockage -region $channel
    puts "channel: [join [lmap value $channel { format %.3f $value }] { }] um kept free"
}

# Power grid
source flow/spmv_top/pdn.tcl

# Pins by group, each on its own edge and layers; a group with several spans starts in the first
foreach {group edge span layers patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    lassign $span from to
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to
    puts "pins: [llength $names] $group pins on the $edge edge from $from to $to um"
}
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 0.144

# Swap in scan flops and give every clock gate the scan enable
scan_swap scan_en
scan_gate_enables scan_en

report_design_area
flow_save floorplan
