# Top design repair on global routes

# Sharpen the control nets alone. The router's cure for nets that switching neighbours could disturb
# takes every spine net beside the partitions for such a net (18,729 of them in release 1.0, with 19,023
# buffers), so it runs here with every other signal net held, and is then turned off for the plain
# repair of slew, capacitance and fan-out that follows.
set control [dict create]
foreach net [flow_control_nets $control_block_pins $control_gates] { dict set control [$net getName] 1 }
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $control [$net getName]]} continue
    lappend held [$net getName]
}
puts "control: [dict size $control] control nets sharpened, [llength $held] other nets held"
set_dont_touch [get_nets $held]
set_signoff_parts -noise_cures 1
repair_design
unset_dont_touch [get_nets $held]
set_signoff_parts -noise_cures 0
