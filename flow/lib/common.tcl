# Flow procedures shared by both levels

source $::env(FLOW_TECH)/tech.tcl

proc flow_dir {} { return $::env(FLOW_DIR) }

# Source a tool's own settings for a step, where the tools folder has them
proc flow_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set path $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $path]} {
        puts "hook: $path"
        uplevel #0 [list source $path]
    }
}

# Read libraries and layout views for one corner
proc flow_read_libs {corner} {
    global tech
    foreach path $tech(libs,$corner) { read_liberty $path }
    foreach path [flow_block_views lib_$corner] { read_liberty $path }
    foreach path $tech(macro_libs) { read_liberty $path }
}

proc flow_read_lefs {} {
    global tech
    read_lef $tech(tech_lef)
    foreach path $tech(cell_lefs) { read_lef $path }
    foreach path $tech(macro_lefs) { read_lef $path }
    foreach path [flow_block_views lef] { read_lef $path }
}

# Views of hardened blocks, given by make as FLOW_BLOCK_LEF and FLOW_BLOCK_LIB_SS and so on
proc flow_block_views {kind} {
    set name FLOW_BLOCK_[string toupper $kind]
    if {![info exists ::env($name)]} { return {} }
    return [split [string trim $::env($name)]]
}

# Constraints as the flow times them
proc flow_read_constraints {{scan_enable_setup 0}} {
    global tech
    read_sdc $::env(FLOW_SDC)
    source $tech(rc)

    # Free the scan enable, so that shift paths get hold repair and scan_en gets a buffer tree
    unset_case_analysis [get_ports scan_en]

    # Scan enable is static in functional operation, and its setup is timed in the shift mode, at 10 ns.
    # The block views keep its setup arcs, so that the level above times them in its own shift mode.
    if {!$scan_enable_setup} {
        set_false_path -setup -from [get_ports scan_en]
    }

    set_dont_use $tech(dont_use)
}

proc flow_routing_layers {level} {
    global tech
    set_routing_layers -signal $tech(signal_layers,$level) -clock $tech(clock_layers,$level)
}

# Save a stage as database and DEF
proc flow_save {stage} {
    set dir [flow_dir]
    write_db $dir/$stage.odb
    write_def $dir/$stage.def
    puts "saved $dir/$stage.odb and $dir/$stage.def"
}

# Instances of a master, by name pattern
proc flow_insts_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return [lsort -command flow_compare_names $found]
}

proc flow_compare_names {a b} { string compare [$a getName] [$b getName] }

# Share of standard-cell instances in each threshold flavour
proc flow_vt_share {} {
    array set count {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} continue
        incr count($flavour)
        incr total
    }
    set shares {}
    foreach flavour {L R SL} {
        lappend shares $flavour [expr {$total ? double($count($flavour)) / $total : 0.0}]
    }
    return $shares
}

# Hold SLVT to its cap by moving the cells with most slack back to LVT
proc flow_cap_slvt {cap} {
    set db [ord::get_db]
    set candidates {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {![regexp {_ASAP7_75t_[A-Z]+$} [$master getName]]} continue
        incr total
        if {![regexp {^(.*)_SL$} [$master getName] -> base]} continue
        set twin [$db findMaster ${base}_L]
        if {$twin eq "NULL"} continue
        set slack 1e30
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set value [get_property $pin slack_max]
            if {$value ne "" && $value < $slack} { set slack $value }
        }
        lappend candidates [list $slack $inst $twin]
    }
    set limit [expr {int(floor($cap * $total))}]
    set excess [expr {[llength $candidates] - $limit}]
    puts [format "SLVT: %d of %d cells, cap %d" [llength $candidates] $total $limit]
    if {$excess <= 0} { return 0 }
    set moved 0
    foreach entry [lsort -real -decreasing -index 0 $candidates] {
        if {$moved >= $excess} break
        lassign $entry slack inst twin
        $inst swapMaster $twin
        incr moved
    }
    puts "SLVT: moved $moved cells to LVT"
    return $moved
}

# Options of the setup repair on global routes and of every hold repair, which a level's repair hook may set
set flow_grt_setup_options {}
set flow_hold_options {}

# Setup slack in ps that the repairs of placement and the clock tree aim for at the slow corner, and that
# the hold padding on global routes keeps
array set flow_aim {place 25 cts 10 grt -5}

# Setup margin in ps that each stage must leave at the slow corner, derived in the flow page from the endpoints
# that are critical at sign-off. It is kept apart from the repairs' aims, so that a new margin changes no layout.
array set flow_margin {place 40 cts 5 grt -5 drt -5 route -5}

# Worst slack of one kind at one corner, in ps
proc flow_slack {kind corner} {
    set value [sta::worst_slack -$kind -corner $corner]
    if {$value > 1e29} { return 0.0 }
    return $value
}

# Stage report: area, slack at each corner, worst paths and flavours
proc flow_report {stage} {
    global flow_margin
    set dir [flow_dir]/reports
    file mkdir $dir
    set path $dir/$stage.txt
    set channel [open $path w]
    puts $channel "# $stage"
    close $channel
    report_design_area >> $path
    report_worst_slack -max -digits 1 >> $path
    report_tns -digits 1 >> $path
    report_worst_slack -min -digits 1 >> $path
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $path
    foreach corner [sta::scenes] {
        report_checks -path_delay min -corner [$corner name] -group_path_count 5 -digits 1 >> $path
    }
    set multi [expr {[llength [sta::scenes]] > 1}]

    # List the setup slack of every endpoint at the slow corner, for the derivation of the stage margins
    set corner [expr {$multi ? {-corner slow} : {}}]
    report_checks -path_delay max -format end -group_path_count 1000000 -digits 1 {*}$corner > $dir/${stage}_endpoints.txt

    set lines {}
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps at the slow corner" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]
    if {$multi} {
        foreach corner {slow fast} {
            lappend lines [format "%s: hold WNS %.1f ps, TNS %.1f ps at the %s corner" $stage \
                [flow_slack min $corner] [sta::total_negative_slack -min -corner $corner] $corner]
        }
    }
    if {[info exists flow_margin($stage)]} {
        set worst [sta::worst_slack -max]
        lappend lines [format "%s: setup margin %d ps %s by %.1f ps" $stage $flow_margin($stage) \
            [expr {$worst >= $flow_margin($stage) ? "met" : "missed"}] [expr {$worst - $flow_margin($stage)}]]
    }
    foreach {flavour share} [flow_vt_share] { lappend lines [format "%s: %s %.1f%%" $stage $flavour [expr {100 * $share}]] }
    set channel [open $path a]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
}

# Read the slow and fast corners into one session, for repair at both
proc flow_read_corners {} {
    global tech
    define_corners slow fast
    foreach {corner name} {ss slow ff fast} {
        foreach path $tech(libs,$corner) { read_liberty -corner $name $path }
        foreach path [flow_block_views lib_$corner] { read_liberty -corner $name $path }
        foreach path $tech(macro_libs) { read_liberty -corner $name $path }
    }
}

# Read the constraints again once the tree stands, so that port delays count from the mean clock arrival
proc flow_read_constraints_on_tree {{scan_enable_setup 0}} {
    set ::clock_tree_built 1
    flow_read_constraints $scan_enable_setup
    set_propagated_clock [all_clocks]
}

# Clock pins of macros, taken off their nets before the tree is built: a list of {pin driver}, where driver
# is the pin that drove the net, so that the pins can be hung on the leaves of the same tree afterwards
proc flow_detach_clock_pins {master pins} {
    set detached {}
    foreach inst [flow_insts_of $master] {
        foreach name $pins {
            set pin [$inst findITerm $name]
            set net [$pin getNet]
            set driver ""
            foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
            if {$driver eq ""} { error "no driver on the net of [$inst getName]/$name" }
            $pin disconnect
            lappend detached [list $pin $driver]
        }
    }
    puts "clock: [llength $detached] macro clock pins taken off the tree"
    return $detached
}

# Nets of the tree below a driver that reach register clock pins, with the place of their drivers
proc flow_leaf_nets {driver} {
    set leaves {}
    set queue [list [$driver getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set registers 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
                incr registers
            }
        }
        if {$registers} {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { lappend leaves [list $net {*}[[$term getInst] getLocation]] }
            }
        }
    }
    return $leaves
}

# Hang each macro's detached clock pins on a buffer of their own, fed from the net that drives the nearest leaf
# buffer, because the macro's clock pins load a leaf with some 25 fF each and would be clocked late
proc flow_attach_clock_pins {detached buffer} {
    set groups {}
    foreach entry $detached {
        lassign $entry pin driver
        dict lappend groups [[$pin getInst] getName] $entry
    }
    dict for {name entries} $groups {
        lassign [lindex $entries 0] pin driver
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set distance 1e30
        foreach leaf [flow_leaf_nets $driver] {
            lassign $leaf net lx ly
            set gap [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$gap < $distance} { set distance $gap; set best $net }
        }
        if {$best eq ""} { error "no leaf net below [[$driver getInst] getName]" }
        foreach term [$best getITerms] {
            if {[$term isOutputSignal]} { set parent [[[$term getInst] findITerm A] getNet] }
        }
        set loads {}
        foreach entry $entries {
            set pin [lindex $entry 0]
            $pin connect $parent
            lappend loads [get_pins $name/[[$pin getMTerm] getName]]
        }
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set cell [insert_buffer -buffer_cell $buffer -load_pins $loads -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name [string map {. _} $name]_clock -net_name [string map {. _} $name]_clock]
        puts "clock: $name on a buffer of its own, fed from [$parent getName]"
    }
}

# Loads of a net, as its input terminals
proc flow_net_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
    }
    return $loads
}

# Driver of a net for timing: the cell's output pin, or the port
proc flow_net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] }
    }
    return [get_ports [[lindex [$net getBTerms] 0] getName]]
}

# Net of an input port where it fans out: past the port buffer and any buffer that drives one load alone
proc flow_input_fanout_net {port} {
    set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
    while {1} {
        set loads [flow_net_loads $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# Pad input bits for hold ahead of their fan-out, up to the hold margin. A stream bit that reaches two or four
# registers then takes one chain of buffers in place of one a register. Bits with more loads than the limit are
# control inputs into logic and are left to the hold repair, and padding stops where a buffer would take the
# bit's setup slack below the stage's margin plus the room given, since a buffer costs about three times at SS
# what it gains at FF.
proc flow_pad_inputs {patterns hold_margin setup_margin setup_room cell fanout_limit} {
    set bits 0
    set added 0
    foreach port [get_ports $patterns] {
        set net [flow_input_fanout_net $port]
        if {[llength [flow_net_loads $net]] > $fanout_limit} continue
        set name [string map {[ _ ] {}} [get_name $port]]
        set count 0
        while {$count < 12} {
            set driver [flow_net_driver $net]
            set hold [get_property $driver slack_min]
            set setup [get_property $driver slack_max]
            if {$hold eq "" || $hold >= $hold_margin || $setup < $setup_margin + $setup_room} break
            insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name hold_${name}_ -net_name hold_${name}_
            incr count
        }
        if {$count} {
            incr bits
            incr added $count
        }
    }
    puts "hold: $added buffers ahead of the fan-out of $bits input bits"
}

# Nets from a pin back through buffers and inverters to the register or port that drives them
proc flow_fanin_nets {term} {
    set nets {}
    set net [$term getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $nets
}

# Nets from a net forward through buffers and inverters to every other load
proc flow_fanout_tree {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach term [flow_net_loads $net] {
            set inst [$term getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    return $nets
}

# Control nets: those into the given pins of every hardened block and into the enables of the given clock
# gates, back to their registers, and the whole tree of the scan enable
proc flow_control_nets {block_pins gate_pattern} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach name $block_pins { lappend nets {*}[flow_fanin_nets [$inst findITerm $name]] }
        } elseif {[string match $gate_pattern [$inst getName]]} {
            lappend nets {*}[flow_fanin_nets [$inst findITerm ENA]]
        }
    }
    lappend nets {*}[flow_fanout_tree [[$block findBTerm scan_en] getNet]]
    return [lsort -unique $nets]
}

# Upsize the drivers of the given nets until every load sees an edge within the target at the slow corner,
# one size at a time in the order of drive strengths that sizes gives for each cell family
proc flow_sharpen_control_nets {nets target sizes} {
    set db [ord::get_db]
    set upsized 0
    foreach net $nets {
        for {set round 0} {$round < 3} {incr round} {
            set worst 0.0
            foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > $worst} { set worst $slew }
            }
            if {$worst <= $target} break
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq "" || ![regexp {^([A-Z]+)x([0-9]+f?)_(.*)$} [[$driver getMaster] getName] -> family size flavour]} break
            if {![dict exists $sizes $family]} break
            set order [dict get $sizes $family]
            set index [lsearch -exact $order $size]
            if {$index < 0 || $index + 1 >= [llength $order]} break
            set stronger [$db findMaster ${family}x[lindex $order [expr {$index + 1}]]_$flavour]
            if {$stronger eq "NULL"} break
            $driver swapMaster $stronger
            incr upsized
        }
    }
    puts "control: $upsized drivers upsized for edges within $target ps"
}

# Clock report: insertion delay and skew at each corner
proc flow_report_clock {stage} {
    set path [flow_dir]/reports/$stage.txt
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts $channel "# $stage"
    close $channel
    foreach corner {slow fast} {
        report_clock_latency -corner $corner -digits 1 >> $path
        report_clock_skew -corner $corner -digits 1 >> $path
        report_clock_skew -hold -corner $corner -digits 1 >> $path
    }
    puts "$stage: clock report in $path"
}

# Figures that the flow's own CI reads: constraints, placement, supplies, wiring, router markers and slack
proc flow_checks {stage} {
    set block [ord::get_db_block]
    set dir [flow_dir]/reports
    set figures {}

    # Count endpoints and pins that the constraints leave untimed
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
    set untimed [llength [lsearch -all -inline -not [split [string trim $text] \n] {}]]
    set channel [open $dir/${stage}_untimed.txt w]
    puts $channel $text
    close $channel
    lappend figures untimed_lines $untimed

    # Check placement and count macros that are not fixed inside the core
    set illegal [catch {check_placement -report_file_name $dir/${stage}_placement.txt}]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            incr illegal
        }
    }
    lappend figures illegal_placement $illegal

    # Count supply pins on no net, and grids that fall apart
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr unconnected }
        }
    }
    foreach net {VDD VSS} {
        set options {}
        if {![llength [[$block findNet $net] getBTerms]]} { set options -dont_require_terminals }
        if {[catch {check_power_grid -net $net -error_file $dir/${stage}_grid_$net.txt {*}$options}]} { incr unconnected }
    }
    lappend figures unconnected_supply $unconnected

    # Count signal nets with pins to join and no wire
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    lappend figures unrouted_nets $unrouted
    lappend figures wiring_faults [check_wiring]

    # Count the router's markers
    set markers 0
    if {[file exists $dir/route_drc.rpt]} {
        set channel [open $dir/route_drc.rpt]
        foreach line [split [read $channel] \n] { if {[string match "violation type:*" [string trim $line]]} { incr markers } }
        close $channel
    }
    lappend figures router_markers $markers

    # Slack at each corner
    lappend figures setup_slow_ps [format %.1f [flow_slack max slow]]
    lappend figures setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
    lappend figures hold_slow_ps [format %.1f [flow_slack min slow]]
    lappend figures hold_fast_ps [format %.1f [flow_slack min fast]]

    set channel [open $dir/${stage}_checks.txt w]
    foreach {name value} $figures {
        puts $channel "$name $value"
        puts "$stage: $name $value"
    }
    close $channel
}

# Violations that extraction shows at both corners: setup and hold slack in ps, and slew, capacitance and fan-out counts
proc flow_violations {} {
    set found [dict create \
        setup_slow [flow_slack max slow] \
        hold_slow [flow_slack min slow] \
        hold_fast [flow_slack min fast] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
    puts [format "eco: setup %.1f ps at the slow corner, hold %.1f ps slow and %.1f ps fast" \
        [dict get $found setup_slow] [dict get $found hold_slow] [dict get $found hold_fast]]
    puts [format "eco: %d slew, %d capacitance and %d fan-out violations" \
        [dict get $found slew] [dict get $found capacitance] [dict get $found fanout]]
    return $found
}

proc flow_has_violations {found} {
    dict with found {
        return [expr {$setup_slow < 0 || $hold_slow < 0 || $hold_fast < 0 || $slew > 0 || $capacitance > 0 || $fanout > 0}]
    }
}

# Each instance's master, place and orientation, and each signal net's pins, to find what a repair touched
proc flow_snapshot {} {
    set block [ord::get_db_block]
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
    }
    return [list $insts $nets]
}

# Signal nets whose pins changed, or whose cells were added, resized or moved since a snapshot
proc flow_touched_nets {snapshot} {
    lassign $snapshot insts nets
    set block [ord::get_db_block]
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set name [$net getName]
        set pins [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
        set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne $pins}]
        foreach term [$net getITerms] {
            if {$changed} break
            set inst [$term getInst]
            set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            if {![dict exists $insts [$inst getName]] || [dict get $insts [$inst getName]] ne $now} { set changed 1 }
        }
        if {$changed} { lappend touched $net }
    }
    return $touched
}

# Nets whose worst load sees an edge above the target at the slow corner
proc flow_nets_over_slew {nets target} {
    set over {}
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $target} {
                lappend over $net
                break
            }
        }
    }
    return $over
}

# Repair a routed layout on its global routes, then route the touched nets again in detail and fill
proc flow_eco_repair {level hold_margin filler_cells} {
    set reports [flow_dir]/reports
    remove_fillers
    set before [flow_snapshot]
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_design
    flow_hook ${level}_repair
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement

    # Take the wires off every touched net, so that the router lays them again on fresh guides
    set touched [flow_touched_nets $before]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [llength $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    check_antennas -report_file $reports/antenna.rpt

    filler_placement $filler_cells
    global_connect
    check_placement
}

# Size the drivers of the given control nets on the extracted parasitics, with no other repair, then
# place the resized cells legally and route their nets again in detail
proc flow_eco_control {nets target sizes filler_cells} {
    set reports [flow_dir]/reports
    remove_fillers
    set before [flow_snapshot]
    global_route -start_incremental
    flow_sharpen_control_nets $nets $target $sizes
    detailed_placement

    # Take the wires off every touched net, so that the router lays them again on fresh guides
    set touched [flow_touched_nets $before]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [llength $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    check_antennas -report_file $reports/antenna.rpt

    filler_placement $filler_cells
    global_connect
    check_placement
}
