# spmv_part floorplan

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/spmv_part/setup.tcl

# Read the netlist
flow_read_lefs
flow_read_libs ss
read_verilog $::env(FLOW_NETLIST)
link_design $level
flow_read_constraints

# Outline and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $tech(site)
source $tech(tracks)
flow_routing_layers $level

# Place the result banks, found by master, in name order from west to east
set banks [flow_insts_of $bank_master]
if {[llength $banks] != [llength $bank_places] / 2} {
    error "expected [expr {[llength $bank_places] / 2}] $bank_master, found [llength $banks]"
}
foreach inst $banks {x orientation} $bank_places {
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts "bank [$inst getName] at $x $bank_y $orientation"
}

# Cut rows around the banks and add well taps
tapcell -distance 25 -tapcell_master $tech(tap) -endcap_master $tech(tap) -halo_width_x $bank_halo -halo_width_y $bank_halo

# Power grid
# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, with VDD and VSS half a pitch apart; the M6 straps are the partition's supply pins
lassign $m5_strap m5_width m5_offset
lassign $m6_strap m6_width m6_offset
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - $m6_width}] -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The banks' supply rails on M4 meet the M5 straps that cross them
define_pdn_grid -name banks -macro -cells $bank_master -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]

# Each bank draws 3 mW through few vias on the core straps alone, which dropped 1.07%.
# Six pairs of M5 straps over its body, clear of the pin edge, bring its M4 rails to the M6 straps.
add_pdn_stripe -grid banks -layer M5 -width 0.12 -pitch 1.08 -spacing 0.42 -offset 0.9 -number_of_straps 6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# Pins by group along the south edge
foreach {group span patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    lassign $span from to
    set_io_pin_constraint -pin_names $names -region bottom:$from-$to
    puts "pins: [llength $names] $group pins on the south edge from $from to $to um"
}
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 0.144

# Swap in scan flops and give every clock gate the scan enable
scan_swap scan_en $scan_excluded
scan_gate_enables scan_en

report_design_area
flow_save floorplan
