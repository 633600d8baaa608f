# Clock insertion figures of the routed top

source flow/lib/common.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
set corner $::env(FLOW_CORNER)
set ideal [expr {[info exists ::env(CLOCK_IDEAL_EDGE)] && $::env(CLOCK_IDEAL_EDGE)}]

# Read the final layout and its parasitics, one corner a session
read_db [flow_dir]/route.odb
flow_read_libs $corner
read_spef [flow_dir]/route.spef

# Read the constraints with the tree built, without the driving cells for an ideal edge at the pins
if {$ideal} {
    set source [open $::env(FLOW_SDC)]
    set copy [file tempfile path clock_figures.sdc]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} { puts $copy $line }
    }
    close $source
    close $copy
    set ::env(FLOW_SDC) $path
}
flow_read_constraints_on_tree
puts "clock_figures: $level $corner, [expr {$ideal ? {ideal edge at the pins} : {driving cell at the pins}}]"

# Give the early and late arrival of a rising edge at a clock pin
proc clock_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} { return {} }
    return [list [expr {[$early arrival] * 1e12}] [expr {[$late arrival] * 1e12}]]
}

# Clock pins of registers, SRAMs and partitions, by clock
set sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq $block_master} continue
        dict lappend sinks $name [list [expr {[string match fakeregfile* $cell] ? "sram" : "register"}] $pin]
    }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $block_master" *] -filter "name == clk"] {
    dict lappend sinks clk [list partition $pin]
}

# Registers on the paths of the budgeted ports; scan and the resets have no budget in the functional mode
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]] && [get_name $port] ni {rst_n hresetn}} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} { lappend outputs $port }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} { dict set port_registers [get_full_name $cell] 1 }
}

# Earliest and latest sink, and the mean of each register's early and late arrival
foreach clock [lsort [dict keys $sinks]] {
    set earliest 1e9
    set latest -1e9
    set sum 0.0
    set count 0
    set port_means {}
    set pin_means {}
    set untimed 0
    foreach sink [dict get $sinks $clock] {
        lassign $sink kind pin
        set arrivals [clock_arrivals $pin]
        if {$arrivals eq ""} { incr untimed; continue }
        lassign $arrivals early late
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        set mean [expr {($early + $late) / 2}]
        if {$kind eq "partition"} { lappend pin_means $mean; continue }
        if {$kind ne "register"} continue
        set sum [expr {$sum + $mean}]
        incr count
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} { lappend port_means $mean }
    }
    if {$count == 0} { error "clock_figures: no register of $clock at $corner" }
    if {$untimed} { puts "clock_figures: $clock $corner $untimed clock pins without an arrival" }
    puts [format "clock_figures: %s %s earliest %.1f latest %.1f ps" $clock $corner $earliest $latest]
    puts [format "clock_figures: %s %s mean at %d registers %.1f ps" $clock $corner $count [expr {$sum / $count}]]
    if {[llength $port_means]} {
        puts [format "clock_figures: %s %s %d port registers %.1f to %.1f ps" $clock $corner \
            [llength $port_means] [tcl::mathfunc::min {*}$port_means] [tcl::mathfunc::max {*}$port_means]]
    }
    if {[llength $pin_means]} {
        puts [format "clock_figures: %s %s %d partition pins %.1f to %.1f ps" $clock $corner \
            [llength $pin_means] [tcl::mathfunc::min {*}$pin_means] [tcl::mathfunc::max {*}$pin_means]]
    }
}
puts "clock_figures: done"
