# Extraction of the routed partition as sign-off makes it

source build/flow/tech/tech.tcl

# Read the technology, cells, banks and the routed DEF
read_lef $tech(tech_lef)
foreach path $tech(cell_lefs) { read_lef $path }
foreach path $tech(macro_lefs) { read_lef $path }
read_def $::env(EXTRACT_DEF)

# Give the cuts the flow's via resistance, which the LEF leaves out
set channel [open $tech(rc)]
while {[gets $channel line] >= 0} {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> cut kohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    }
}
close $channel

# Extract with the given rules and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "rc_extract: wrote $::env(EXTRACT_SPEF)"
