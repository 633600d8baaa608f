# Placed layout against the floorplan and scan targets

set level $::env(FLOW_LEVEL)
source $::env(FLOW_TECH)/tech.tcl
source flow/$level/setup.tcl

read_lef $tech(tech_lef)
foreach path $tech(cell_lefs) { read_lef $path }
foreach path $tech(macro_lefs) { read_lef $path }
if {[info exists ::env(FLOW_BLOCK_LEF)]} { read_lef $::env(FLOW_BLOCK_LEF) }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

proc microns {value} { expr {$value / double($::units)} }

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
result [expr {$utilization <= $utilization_target}] [format "utilization %.1f%% within the target of %d%%" $utilization $utilization_target]

# Hard macros by master, in name order
set macro_master [expr {$level eq "spmv_part" ? $bank_master : $block_master}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros]

# Macro places and orientations
if {$level eq "spmv_part"} {
    set expected {}
    foreach {x orientation} $bank_places { lappend expected [list $x $bank_y $orientation] }
    set halo $bank_halo
} else {
    set expected {}
    foreach {y orientation} $block_rows {
        foreach x $block_columns { lappend expected [list $x $y $orientation] }
    }
    set halo $block_halo
}
result [expr {[llength $macros] == [llength $expected]}] "[llength $macros] of [llength $expected] $macro_master placed"
foreach inst $macros place $expected {
    if {$inst eq "" || $place eq ""} continue
    lassign $place x y orientation
    set box [$inst getBBox]
    set ok [expr {abs([microns [$box xMin]] - $x) < 0.001 && abs([microns [$box yMin]] - $y) < 0.001 && [$inst getOrient] eq $orientation}]
    result $ok "[$inst getName] at [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient], planned $x $y $orientation"
}

# Each bank pair faces its channel: the west bank mirrored, the east one upright
if {$level eq "spmv_part"} {
    foreach {west east} $macros {
        set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && [[$west getBBox] xMax] < [[$east getBBox] xMin]}]
        result $ok "[$west getName] and [$east getName] face each other across their channel"
    }
}

# Channels: the gap between neighbours in a row, measured on the placed partitions, within the specification's 12 um
if {$level eq "spmv_top"} {
    set channel_limit 12.0
    set rows {}
    foreach inst $macros {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set widest 0.0
    set count 0
    dict for {y spans} $rows {
        set spans [lsort -integer -index 0 $spans]
        foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
            set gap [microns [expr {[lindex $east 0] - [lindex $west 1]}]]
            if {$gap > $widest} { set widest $gap }
            incr count
        }
    }
    result [expr {$count == 6 && $widest <= $channel_limit}] [format "%d channels between partitions, widest %.3f um, limit %.1f um" $count $widest $channel_limit]
}

# Keep-outs: no standard cell within the halo of a macro, nor in a channel
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($halo * $units) - 1}]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
if {$level eq "spmv_top"} {
    set master [[ord::get_db] findMaster $block_master]
    foreach {y orientation} $block_rows {
        foreach west [lrange $block_columns 0 end-1] east [lrange $block_columns 1 end] {
            set x1 [expr {round($west * $units) + [$master getWidth]}]
            set y1 [expr {round($y * $units)}]
            lappend keepouts [list "channel at $west" $x1 $y1 [expr {round($east * $units)}] [expr {$y1 + [$master getHeight]}]]
        }
    }
}
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            lappend intruders "[$inst getName] in $name"
        }
    }
}
result [expr {![llength $intruders]}] "keep-outs hold no cell ([llength $intruders] found[expr {[llength $intruders] ? {, first } : {}}][lindex $intruders 0])"

# Pins: every port of a group on its edge, within one of its spans and on its layers
set die [$block getDieArea]
foreach entry [expr {$level eq "spmv_part" ? [lmap {group span patterns} $pin_groups { list $group bottom $span $pin_layers $patterns }] : [lmap {group edge span layers patterns} $pin_groups { list $group $edge $span $layers $patterns }]}] {
    lassign $entry group edge span layers patterns
    set count 0
    set wrong {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        set match 0
        foreach pattern $patterns {
            if {[string first * $pattern] < 0 ? $pattern eq $name : [string match $pattern $name]} { set match 1 }
        }
        if {!$match} continue
        incr count
        set ok 0
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set along [microns [expr {$edge in {bottom top} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
                switch $edge {
                    bottom { set on [expr {[$box yMin] == [$die yMin]}] }
                    top { set on [expr {[$box yMax] == [$die yMax]}] }
                    left { set on [expr {[$box xMin] == [$die xMin]}] }
                    right { set on [expr {[$box xMax] == [$die xMax]}] }
                }
                foreach {low high} $span {
                    if {$on && $layer in $layers && $along >= $low && $along <= $high} { set ok 1 }
                }
            }
        }
        if {!$ok} { lappend wrong $name }
    }
    set where [join [lmap {low high} $span { format "%s to %s" $low $high }] {, }]
    result [expr {$count && ![llength $wrong]}] "$count $group pins on the $edge edge from $where um on [join $layers {, }][expr {[llength $wrong] ? ", [llength $wrong] outside, first [lindex $wrong 0]" : ""}]"
}

# Routing layers: the flow's top signal layer against the limit
set limit ""
set channel [open signoff/$level.limits.toml]
foreach line [split [read $channel] \n] {
    regexp {^top_layer\s*=\s*"(M[0-9])"} $line -> limit
}
close $channel
set flow_top [lindex [split $tech(signal_layers,$level) -] end]
set clock_top [lindex [split $tech(clock_layers,$level) -] end]
result [expr {$limit ne "" && [string index $flow_top 1] <= [string index $limit 1] && [string index $clock_top 1] <= [string index $limit 1]}] \
    "signals route to $flow_top and clocks to $clock_top, limit $limit"
set high {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [string index $limit 1]} { lappend high [$term getName] }
        }
    }
}
result [expr {![llength $high]}] "no signal pin above $limit"

# Chains: follow each from scan_in through buffers to scan_out
proc clock_root {pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Scan inputs and ports reached from a net, through buffers and inverters
proc chain_next {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} { lappend found [list port [$term getName]] }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$term getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set on_chain {}
set chain_count 0
foreach chain $scan_chains {
    lassign $chain clock scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set clocks {}
    set end ""
    set excluded_hits {}
    set broken ""
    while {1} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            set names [lmap item $next { expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]} }]
            set broken "[llength $next] successors after $length flops ([join [lrange $names 0 2] {, }])"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} { set end $item; break }
        if {[dict exists $on_chain [$item getName]]} { set broken "[$item getName] twice"; break }
        dict set on_chain [$item getName] $scan_in
        dict set clocks [clock_root [$item findITerm CLK]] 1
        foreach pattern $scan_excluded { if {[string match $pattern [$item getName]]} { lappend excluded_hits [$item getName] } }
        set last $item
        incr length
        set net [[$item findITerm QN] getNet]
    }
    set ok [expr {$broken eq "" && $end eq $scan_out && [dict keys $clocks] eq [list $clock] && ![llength $excluded_hits]}]
    result $ok "chain $scan_in to $end: $length flops on [join [dict keys $clocks] {, }][expr {$broken ne "" ? ", broken: $broken" : ""}][expr {[llength $excluded_hits] ? ", synchronizer [lindex $excluded_hits 0]" : ""}]"
    incr chain_count
}

# Every scan flop but the synchronizers is on a chain
set missing {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set skip 0
    foreach pattern $scan_excluded { if {[string match $pattern [$inst getName]]} { set skip 1 } }
    if {!$skip && ![dict exists $on_chain [$inst getName]]} { lappend missing [$inst getName] }
}
result [expr {![llength $missing]}] "[dict size $on_chain] scan flops on $chain_count chains, [llength $missing] left off"

# Synchronizer flops stay plain
set synchronizers 0
set scanned {}
foreach inst [$block getInsts] {
    foreach pattern $scan_excluded {
        if {[string match $pattern [$inst getName]]} {
            incr synchronizers
            if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scanned [$inst getName] }
        }
    }
}
result [expr {![llength $scanned]}] "$synchronizers synchronizer flops, [llength $scanned] of them scan flops"

if {$failures} {
    puts "check_layout: $level FAILED ($failures)"
    exit 1
}
puts "check_layout: $level passed"
