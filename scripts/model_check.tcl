# Block model against the layout

source flow/lib/common.tcl
set level $::env(FLOW_LEVEL)
set corner $::env(FLOW_CORNER)
set side $::env(MODEL_SIDE)
set dir $::env(MODEL_DIR)
source scripts/port_slack.tcl
file mkdir $dir

# Take the resolved functional constraints with every port budget at 0 from the clock's edge at its port,
# no uncertainty and no driving cell, so that each port slack reads as the port's own requirement
set channel [open $::env(MODEL_SDC)]
set text [read $channel]
close $channel
set lines {}
foreach line [split [regsub -all {\\\n\s*} $text { }] \n] {
    if {[regexp {^(set_driving_cell|set_clock_uncertainty|current_design)} $line]} continue

    # Leave out bounds that ignore clock latency on both sides, because the model's arcs count from its clock
    # pin and hold the insertion delay, so such a bound reads looser there by that delay
    if {[string match "set_max_delay -ignore_clock_latency*" $line]} continue
    regsub {\-reference_pin \[get_pins \{[^\}]*\}\] } $line {} line
    regsub {^(set_(input|output)_delay) \S+ } $line {\1 0 } line

    # Drop what names objects inside the block, since the model holds none of them
    if {$side eq "model" && [regexp {get_(lib_cells|cells|pins)} $line]} continue
    lappend lines $line
}
set constraints $dir/${level}_${corner}_$side.sdc
set channel [open $constraints w]
puts $channel [join $lines \n]
close $channel

if {$side eq "layout"} {
    # Read the final layout at one corner, as its views were made
    puts "model_check: $level $corner: layout [flow_dir]/route.odb"
    read_db [flow_dir]/route.odb
    flow_read_libs $corner
    read_spef [flow_dir]/route.spef

    # Write a wrapper that holds the model in place of the layout, with the same ports
    set buses {}
    set ports {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set direction [string tolower [$term getIoType]]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
            if {![dict exists $buses $base] || $index > [lindex [dict get $buses $base] 1]} {
                dict set buses $base [list $direction $index]
            }
        } else {
            dict set ports $name $direction
        }
    }
    set names [lsort [concat [dict keys $ports] [dict keys $buses]]]
    set channel [open $dir/${level}_model.v w]
    puts $channel "module ${level}_model (\n    [join $names ",\n    "]\n);"
    dict for {name direction} $ports { puts $channel "    $direction $name;" }
    dict for {name entry} $buses { puts $channel "    [lindex $entry 0] \[[lindex $entry 1]:0\] $name;" }
    set connections [lmap name $names { string cat ".$name" "($name)" }]
    puts $channel "    $level u_model (\n        [join $connections ",\n        "]\n    );\nendmodule"
    close $channel
    puts "model_check: $level $corner: wrapper $dir/${level}_model.v"
} else {
    # Read the model of the same corner in the wrapper
    puts "model_check: $level $corner: model [flow_dir]/views/${level}_$corner.lib"
    read_lef $tech(tech_lef)
    read_lef [flow_dir]/views/$level.lef
    read_liberty [flow_dir]/views/${level}_$corner.lib
    read_verilog $dir/${level}_model.v
    link_design ${level}_model
}

# Constrain as the views were made, with scan_en free for hold and false for setup. The derates stay on
# both sides, because the model's clock-to-output arcs carry none of their own.
read_sdc $constraints
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# Write the port slacks of the one corner
write_port_slack $dir/${level}_${corner}_$side.slack [list setup default hold default]
puts "model_check: $level $corner: $side done"
