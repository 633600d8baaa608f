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
source flow/spmv_part/pdn.tcl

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
scan_swap scan_en
scan_gate_enables scan_en

report_design_area
flow_save floorplan
