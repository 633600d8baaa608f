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
proc flow_read_constraints {} {
    global tech
    read_sdc $::env(FLOW_SDC)
    source $tech(rc)

    # Free the scan enable, so that shift paths get hold repair and scan_en gets a buffer tree
    unset_case_analysis [get_ports scan_en]

    # Scan enable is static in functional operation, and its setup is the shift mode's, at 10 ns
    set_false_path -setup -from [get_ports scan_en]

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

# Setup margin in ps that each stage must leave at the slow corner
array set flow_margin {place -45 clock -25 route -10 final 0}

# Stage report: area, slack, worst paths and flavours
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
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $path
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $path
    set channel [open $path a]
    foreach {flavour share} [flow_vt_share] {
        puts $channel [format "flavour %s %.1f%%" $flavour [expr {100 * $share}]]
    }
    close $channel
    set worst [sta::worst_slack -max]
    puts "$stage: worst slack [format %.1f $worst] ps, total [format %.1f [sta::total_negative_slack -max]] ps"
    if {[info exists flow_margin($stage)]} {
        puts "$stage: setup margin $flow_margin($stage) ps [expr {$worst >= $flow_margin($stage) ? {met} : {missed}}]"
    }
    foreach {flavour share} [flow_vt_share] { puts [format "%s: %s %.1f%%" $stage $flavour [expr {100 * $share}]] }
}
