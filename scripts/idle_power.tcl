# Standard-cell power of the activity windows

source $::env(FLOW_TECH)/tech.tcl

# Read the typical corner and the level's netlists
foreach path $tech(libs,tt) { read_liberty $path }
foreach path $tech(macro_libs) { read_liberty $path }
foreach path $::env(POWER_NETLISTS) { read_verilog $path }
link_design $::env(POWER_TOP)
create_clock -name clk -period 909 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# Read each level's extracted parasitics of a routed layout, and time the built clock tree
if {[info exists ::env(POWER_PARASITICS)]} {
    foreach {instance spef} $::env(POWER_PARASITICS) {
        if {$instance eq "-"} { read_spef $spef } else { read_spef -path $instance $spef }
    }
    set_propagated_clock [all_clocks]
    report_parasitic_annotation
}

# Report each window's power from its own activity
foreach {window vcd} $::env(POWER_WINDOWS) {
    read_vcd -scope $::env(POWER_SCOPE) $vcd
    puts "POWER window $window"
    report_activity_annotation
    report_power
}
