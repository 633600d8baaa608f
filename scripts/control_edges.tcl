# Control net edges at the slow corner

set flow $::env(EDGES_FLOW)
set work $::env(EDGES_WORK)

# Read the set-up with its own files taken from the flow folder given, because it names them relative to the checkout
set channel [open $flow/tech/tech.tcl]
set setup [read $channel]
close $channel
eval [string map [list build/flow/tech $flow/tech] $setup]

# Read the kit, the partition's views and the routed top
suppress_message STA 1212
puts "control_edges: libraries at SS and the partition's views"
read_lef $tech(tech_lef)
foreach path $tech(cell_lefs) { read_lef $path }
foreach path $tech(macro_lefs) { read_lef $path }
read_lef $flow/spmv_part/views/spmv_part.lef
foreach path $tech(libs,ss) { read_liberty $path }
foreach path $tech(macro_libs) { read_liberty $path }
read_liberty $flow/spmv_part/views/spmv_part_ss.lib
puts "control_edges: layout $::env(EDGES_DEF)"
read_def $::env(EDGES_DEF)

# Constrain in the functional mode
puts "control_edges: constraints/spmv_top/func.sdc"
read_sdc constraints/spmv_top/func.sdc
# The functional mode holds scan_en at 0, which leaves its tree without transitions. Free it, as the flow
# does, so that the tree's edges are timed.
unset_case_analysis [get_ports scan_en]

# Read the extraction and note the drivers that it leaves out
puts "control_edges: parasitics $::env(EDGES_SPEF)"
read_spef $::env(EDGES_SPEF)
set_propagated_clock [all_clocks]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} { dict set unannotated $pin 1 }
}
puts "control_edges: [dict size $unannotated] drivers without parasitics"

# Note the driving cell of every input port
write_sdc -no_timestamp $work/func.sdc
set channel [open $work/func.sdc]
set port_cells {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{?([^\}\]]+)\}?\]$} $line -> cell port]} {
        dict set port_cells $port $cell
    }
}
close $channel

proc is_repeater {cell} {
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc driver_of {net} {
    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pins] == 1} { return [list pin $pins] }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $pins] == 0 && [llength $ports] == 1} { return [list port $ports] }
    return {}
}

# Nets from a load pin back through buffers and inverters to the first other cell or a port
proc trace_back {group pin} {
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            puts "control_edges: unreached\t$group\t[get_full_name $pin]"
            return
        }
        lassign [driver_of $net] kind object
        if {$kind eq "pin"} {
            set cell [get_cells -of_objects $object]
            if {![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} {
                if {![dict exists $::starts $group [get_full_name $net]]} {
                    dict set ::starts $group [get_full_name $net] 1
                    puts "control_edges: tied\t$group\t[get_full_name $net]\t[get_property $cell ref_name]"
                }
                return
            }
        }
        add_net $group $net
        if {$kind eq "pin" && [is_repeater $cell]} {
            set pin [get_pins -of_objects $cell -filter "direction == input"]
            continue
        }

        # Note where the trace starts, and return the starting cell
        set start [expr {$kind eq "" ? "none" : [get_full_name $object]}]
        set master [expr {$kind eq "pin" ? [get_property $cell ref_name] : $kind}]
        if {![dict exists $::starts $group $start]} {
            dict set ::starts $group $start 1
            puts "control_edges: start\t$group\t$start\t$master"
        }
        return [expr {$kind eq "pin" ? [get_full_name $cell] : ""}]
    }
}

# Nets from a net forward through buffers and inverters to every load
proc trace_forward {group net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        add_net $group $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[is_repeater $cell]} {
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
}

set ::nets {}
set ::starts {}
proc add_net {group net} {
    set name [get_full_name $net]
    if {![dict exists $::nets $name]} { dict set ::nets $name [list $group $net] }
}

# Find the partitions and their pins
set partitions [get_cells -filter "ref_name == spmv_part" *]
puts "control_edges: [llength $partitions] partitions"
set partition_pins {}
foreach partition $partitions {
    foreach pin [get_pins -of_objects $partition] {
        dict set partition_pins [get_property $pin lib_pin_name] [get_full_name $pin] $pin
    }
}
foreach name {rst_n wake scan_en} {
    if {![dict exists $partition_pins $name]} { error "no partition pin $name" }
}

# Trace each partition's reset back to its synchronizer
set reset_starts {}
dict for {name pin} [dict get $partition_pins rst_n] {
    lappend reset_starts [trace_back reset $pin]
}

# Trace the inputs of each synchronizer that drives a partition's reset
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set synchronized {}
foreach synchronizer $::env(EDGES_SYNCHRONIZERS) {
    set stages [lsearch -all -inline -glob [dict keys $registers] $synchronizer.*]
    set drives 0
    foreach start $reset_starts {
        if {[lsearch -exact $stages $start] >= 0} {
            set drives 1
            dict set synchronized $start 1
        }
    }
    puts "control_edges: synchronizer $synchronizer, [llength $stages] registers, [expr {$drives ? "drives" : "drives no"}] partition reset"
    if {!$drives} continue
    foreach stage $stages {
        foreach pin [get_pins -of_objects [get_cells $stage] -filter "direction == input"] {
            if {![get_property $pin is_clock]} { trace_back synchronizer $pin }
        }
    }
}

foreach start [lsort -unique $reset_starts] {
    if {![dict exists $synchronized $start]} { puts "control_edges: unsynchronized\treset\t$start" }
}

# Follow the scan enable from its port to every load
set scan_net [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]
trace_forward scan_en [get_nets $scan_net]
set reached 0
dict for {name pin} [dict get $partition_pins scan_en] {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $::nets $net] && [lindex [dict get $::nets $net] 0] eq "scan_en"} {
        incr reached
    } else {
        puts "control_edges: unreached\tscan_en\t$name"
    }
}
puts "control_edges: scan_en reaches $reached partition pins"

# Trace the enable of each zone clock gate back through its buffers
foreach gate $::env(EDGES_GATES) {
    set found 0
    foreach cell [get_cells -quiet $gate.*] {
        if {![get_property $cell is_clock_gate]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq $::env(EDGES_GATE_ENABLE)} {
                trace_back gate_enable $pin
                incr found
            }
        }
    }
    puts "control_edges: gate $gate, $found enable pins"
    if {!$found} { puts "control_edges: unreached\tgate_enable\t$gate" }
}

# Trace each partition's wake back to its register
dict for {name pin} [dict get $partition_pins wake] {
    trace_back wake $pin
}

# Take every other net at a partition pin as data, leaving out the clock, whose tree has its own limit
dict for {name pins} $partition_pins {
    dict for {pin_name pin} $pins {
        if {[get_property $pin is_clock]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { add_net data $net }
    }
}
set counts {}
dict for {name entry} $::nets { dict incr counts [lindex $entry 0] }
dict for {group count} $counts { puts "control_edges: group $group $count nets" }

# Measure the worst slew over the loads of every net
puts "control_edges: timing the slews"
dict for {name entry} $::nets {
    lassign $entry group net
    lassign [driver_of $net] kind object
    set driver "-"
    set cell "-"
    set annotated yes
    if {$kind eq "pin"} {
        set driver [get_full_name $object]
        set cell [get_property [get_cells -of_objects $object] ref_name]
        if {[dict exists $unannotated $driver]} { set annotated no }
    } elseif {$kind eq "port"} {
        set driver "port:[get_full_name $object]"
        if {[dict exists $port_cells [get_full_name $object]]} { set cell [dict get $port_cells [get_full_name $object]] }
    }
    set rise 0.0
    set fall 0.0
    set worst 0.0
    set worst_load "-"
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach load $loads {
        set load_rise [get_property $load slew_max_rise]
        set load_fall [get_property $load slew_max_fall]
        set rise [expr {max($rise, $load_rise)}]
        set fall [expr {max($fall, $load_fall)}]
        if {max($load_rise, $load_fall) > $worst || $worst_load eq "-"} {
            set worst [expr {max($load_rise, $load_fall)}]
            set worst_load [get_full_name $load]
        }
    }
    puts [format "control_edges: net\t%s\t%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%s" $group $name $driver $cell $annotated \
        [llength $loads] $rise $fall $worst_load]
}
puts "control_edges: session done"
