# spmv_top power grid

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

# Feed points for the bumps: every other M9 strap of each rail, every 43.2 um along it
set pitch 43.2
set channel [open [flow_dir]/power_sources.toml w]
puts $channel "\[power\]"
foreach net {VDD VSS} {
    set xs {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        }
    }
    set points {}
    foreach x [lmap {x -} [lsort -real -unique $xs] { set x }] {
        for {set y [expr {$pitch / 2}]} {$y < [lindex $core_area 3]} {set y [expr {$y + $pitch}]} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
    }
    puts $channel "sources.$net = \[[join $points {, }]\]"
    puts "grid: [llength $points] feed points on $net"
}
close $channel
