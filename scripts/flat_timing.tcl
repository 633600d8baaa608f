# Flat timing session

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set netlists $::env(TIMING_NETLISTS)
source build/flow/tech/tech.tcl

# Read the libraries of one corner, the result banks' last
puts "flat_timing: $mode $corner: libraries"
foreach path $tech(libs,$corner) { read_liberty $path }
foreach path $tech(macro_libs) { read_liberty $path }

# Link the top with the partition as a module
puts "flat_timing: $mode $corner: netlists"
read_verilog $netlists/spmv_top_route.v
read_verilog $netlists/spmv_part_route.v
link_design spmv_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == spmv_part" *] { get_full_name $cell }]]
puts "flat_timing: $mode $corner: [llength $partitions] partitions: [join $partitions { }]"

# Read each level's extracted parasitics
puts "flat_timing: $mode $corner: parasitics"
read_spef build/flow/spmv_top/route.spef
foreach partition $partitions {
    read_spef -path $partition build/flow/spmv_part/route.spef
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation [lsearch -all -inline -not [split [string trim $annotation] \n] {}]
foreach line [lrange $annotation 0 12] { puts "flat_timing: $mode $corner: [string trim $line]" }

# Find the top's own register nearest the mean clock arrival of the top's registers. The top's ports count
# from there, as in the top's own sign-off, where the partitions are macros outside the mean.
set ::clock_tree_built 1
create_clock -name clk -period 909 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set ::port_reference {}
dict for {clock pins} [::clock_arrival::latencies] {
    set own {}
    dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0} continue
        dict set own $name [expr {[tcl::mathop::+ {*}[dict values $corners]] / [dict size $corners]}]
    }
    if {![dict size $own]} { error "no register of the top on $clock" }
    set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
    set ranked [lsort -real -index 0 [lmap {name time} $own { list [expr {abs($time - $mean)}] $name }]]
    dict set ::port_reference $clock [lindex $ranked 0 1]
    puts [format "flat_timing: %s %s: %s reference %s, %d top registers, mean %.1f ps" $mode $corner $clock \
        [lindex $ranked 0 1] [dict size $own] [expr {[sta::time_sta_ui $mean]}]]
}
foreach clock {clk hclk} {
    if {![dict exists $::port_reference $clock]} { error "no reference register on $clock" }
}
delete_clock [all_clocks]

# Constrain with the tree built, so that port delays count from that register
puts "flat_timing: $mode $corner: constraints/spmv_top/$mode.sdc"
read_sdc constraints/spmv_top/$mode.sdc
set_propagated_clock [all_clocks]

# Check what the constraints leave untimed
with_output_to_variable untimed { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set untimed [lsearch -all -inline -not [split [string trim $untimed] \n] {}]
puts "flat_timing: $mode $corner: untimed_lines [llength $untimed]"
foreach line [lrange $untimed 0 9] { puts "  $line" }

# Report slack: setup at the slow corner, hold at both
set report build/timing/flat_${mode}_${corner}.rpt
file delete $report
set kinds [expr {$corner eq "ss" ? {max min} : {min}}]
foreach kind $kinds {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    set worst [sta::worst_slack -$kind]
    if {$worst > 1e29} { set worst 0.0 }
    set total [sta::total_negative_slack -$kind]
    puts [format "flat_timing: result %s %s %s wns %.1f tns %.1f" $mode $corner $check $worst $total]
    report_checks -path_delay $kind -group_path_count 10 -format full_clock_expanded -fields {slew cap} -digits 1 >> $report

    # Find the worst path across a partition's pins, in either direction
    set boundary [get_pins -of_objects [get_cells $partitions] -filter "direction != internal"]
    set paths [find_timing_paths -path_delay $kind -through $boundary -group_path_count 1]
    if {![llength $paths]} {
        puts "flat_timing: result $mode $corner $check boundary none"
        continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "flat_timing: result %s %s %s boundary %.1f from %s to %s" $mode $corner $check [get_property $path slack] $start $end]
    report_checks -path_delay $kind -through $boundary -format full_clock_expanded -digits 1 >> $report

    # Find the scan enable's worst path, which only the shift mode times
    set paths [find_timing_paths -path_delay $kind -from [get_ports scan_en] -group_path_count 1]
    if {![llength $paths]} {
        puts "flat_timing: result $mode $corner $check scan_en none"
        continue
    }
    set path [lindex $paths 0]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "flat_timing: result %s %s %s scan_en %.1f to %s" $mode $corner $check [get_property $path slack] $end]
    report_checks -path_delay $kind -from [get_ports scan_en] -format full_clock_expanded -digits 1 >> $report
}
puts "flat_timing: $mode $corner: paths in $report"
puts "flat_timing: $mode $corner: session done"
