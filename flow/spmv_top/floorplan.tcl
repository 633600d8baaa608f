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
# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Find where the partition's VDD straps lie, and put the top's M8 straps over them in both rows
set units [[ord::get_db_block] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $block_master]
set strap_centers {}
foreach pin [[$master findMTerm VDD] getMPins] {
    foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend strap_centers [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        }
    }
}
set height [expr {[$master getHeight] * 1.0 / $units}]
set core_y [lindex $core_area 1]
set center [lindex [lsort -real $strap_centers] 0]
lassign $block_rows upper_y - lower_y -
set upper [expr {fmod($upper_y + $center - $core_y, $strap_pitch)}]
set lower [expr {fmod($lower_y + $height - $center - $core_y, $strap_pitch)}]
if {abs($upper - $lower) > 0.002 && abs(abs($upper - $lower) - $strap_pitch) > 0.002} {
    error "partition straps of the two rows miss each other by [expr {$upper - $lower}] um"
}
puts "grid: M8 VDD straps at [format %.3f $upper] um plus multiples of $strap_pitch um above the core"

# Rails and straps of the zones and spine, as in the partition, with the M6 straps right under the M8 straps
lassign $m5_strap m5_width m5_offset
lassign $m6_strap m6_width
lassign $m7_strap m7_width m7_pitch
lassign $m8_strap m8_width
lassign $m9_strap m9_width m9_pitch
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - $m5_width}] -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - $m6_width}] -offset $upper -starts_with POWER

# Mesh over the die on M8 and M9
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - $m8_width}] -offset $upper -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [expr {$m9_pitch / 4}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 straps across the M6 and M8 straps. These two run the same way, and a stack along their whole
# overlap would leave M7 pads far wider than the deck's 640 nm for that layer.
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset [expr {$m7_pitch / 4}] -starts_with POWER

# Cuts from M6 to M7 at 0.34 by 0.08 um, since the default array puts V6 cuts closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Cuts between M8 and M9 at 0.114 um, since the default array breaks the deck's spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: vias from the M7 straps down to their M6 supply pins
define_pdn_grid -name blocks -macro -cells $block_master -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Feed points for the bumps: a point every 2 um along the M9 strap under each pad
set channel [open [flow_dir]/power_sources.toml w]
puts $channel "\[power\]"
set first_x {}
foreach net {VDD VSS} shift {0 0.5} {
    set xs {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        }
    }
    set xs [lsort -real -unique $xs]
    if {$first_x eq ""} { set first_x [lindex $xs 0] }

    # VSS bumps sit half a pitch from VDD's in y, and on the VSS strap half an M9 pitch past half a pitch in x
    set points {}
    set bumps 0
    set start [expr {$first_x + $shift * ($bump_pitch + $m9_pitch)}]
    for {set target $start} {$target < [lindex $core_area 2]} {set target [expr {$target + $bump_pitch}]} {
        set x [lsearch -inline -real -sorted -bisect $xs [expr {$target + 0.01}]]
        if {$x eq "" || abs($x - $target) > 0.01} { error "no $net strap on M9 at $target um for a bump" }
        for {set y [expr {(0.5 + $shift) * $bump_pitch}]} {$y + $bump_pad / 2 < [lindex $core_area 3]} {set y [expr {$y + $bump_pitch}]} {
            for {set offset [expr {-$bump_pad / 2}]} {$offset <= $bump_pad / 2 + 0.001} {set offset [expr {$offset + 2.0}]} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
            }
            incr bumps
        }
    }
    puts $channel "sources.$net = \[[join $points {, }]\]"
    puts "grid: $bumps bumps, [llength $points] feed points on $net"
}
close $channel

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
scan_swap scan_en $scan_excluded
scan_gate_enables scan_en

report_design_area
flow_save floorplan
