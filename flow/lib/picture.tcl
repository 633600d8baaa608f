# Layout picture from a DEF

source $::env(FLOW_TECH)/tech.tcl
read_lef $tech(tech_lef)
foreach path $tech(cell_lefs) { read_lef $path }
foreach path $tech(macro_lefs) { read_lef $path }
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
    foreach path [split [string trim $::env(FLOW_BLOCK_LEF)]] { read_lef $path }
}
read_def $::env(PICTURE_DEF)

# Drop the supply straps and pins from this copy of the layout, since they would hide the cells
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    }
}
save_image -width $::env(PICTURE_WIDTH) -display_option {Tracks/Pref false} $::env(PICTURE_PNG)
