# Constraints as resolved on the layout

source flow/lib/common.tcl
set level $::env(FLOW_LEVEL)
set mode $::env(SDC_MODE)
source scripts/port_slack.tcl

# Read the final layout and its parasitics at both corners, as the flow times it
puts "resolve_sdc: $level $mode: reading [flow_dir]/route.odb"
read_db [flow_dir]/route.odb
flow_read_corners
read_spef [flow_dir]/route.spef

# Read the constraints with the tree built. The flow's own additions for repair (scan_en left free,
# its setup false) are not applied, because they are no part of the mode.
set ::clock_tree_built 1
puts "resolve_sdc: $level $mode: constraints $::env(SDC_IN)"
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
set helper [expr {[llength [info commands at_mean_arrival]] ? "loaded" : "not loaded"}]
puts "resolve_sdc: $level $mode: sign-off helper $helper"

# Write the constraints as the timer holds them, with reference pins by name
if {[info exists ::env(SDC_OUT)]} {
    file mkdir [file dirname $::env(SDC_OUT)]
    write_sdc -digits 6 $::env(SDC_OUT)

    # Drop the library name from the driving cells, since it names the slow library and fails at other corners
    set channel [open $::env(SDC_OUT)]
    set text [read $channel]
    close $channel
    set dropped [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
    set channel [open $::env(SDC_OUT) w]
    puts -nonewline $channel $text
    close $channel
    puts "resolve_sdc: $level $mode: library name dropped from $dropped driving cells"
    puts "resolve_sdc: $level $mode: wrote $::env(SDC_OUT)"
}

# Write the port slacks: setup and hold at the slow corner, hold at the fast one
write_port_slack $::env(SLACK_OUT) {setup slow hold slow hold fast}
puts "resolve_sdc: $level $mode: done"
