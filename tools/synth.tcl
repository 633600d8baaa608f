# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
source $env(FLOW_TECH)/tech.tcl
file mkdir $out

set_thread_count 8

# Read the kit at the slow corner; hardened blocks next, the result banks last since the first library sets the units
read_liberty {*}$tech(libs,ss)
foreach path [split [string trim [expr {[info exists env(SYNTH_BLOCK_LIBS)] ? $env(SYNTH_BLOCK_LIBS) : ""}]]] {
    read_liberty $path
}
read_liberty {*}$tech(macro_libs)
read_lef $tech(tech_lef)
read_lef {*}$tech(cell_lefs)
read_lef {*}$tech(macro_lefs)
foreach path [split [string trim [expr {[info exists env(SYNTH_BLOCK_LEFS)] ? $env(SYNTH_BLOCK_LEFS) : ""}]]] {
    read_lef $path
}

# Bar fractional drives, scan flops and flops without a scan twin
set channel [open $env(FLOW_TECH)/synth_dont_use.txt]
set_dont_use [split [string trim [read $channel]] \n]
close $channel

# Keep registers by name and polarity for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# Infer register-level clock gates below the wrappers' own gates
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# Read the RTL; a hardened block stays an instance
set blackboxes [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
set options [list -top $top]
foreach module $blackboxes { lappend options -blackbox $module }
read_rtl {*}$options {*}[split [string trim $env(SYNTH_FILES)]]

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/netlist.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_results
