# Scan insertion on the database

# Replace every rising-edge flop by its scan twin, keeping name, nets and place, but those that stay off the chains
proc scan_swap {scan_enable excluded} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} continue
        set skip 0
        foreach pattern $excluded { if {[string match $pattern [$inst getName]]} { set skip 1 } }
        if {$skip} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# Drive the test enable of every clock gate from scan_en, so that shifting reaches registers behind inferred gates
proc scan_gate_enables {scan_enable} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        set net [$pin getNet]
        if {$net eq $enable_net} continue
        if {$net ne "NULL"} {
            $pin disconnect
            scan_drop_dead_tie $net
        }
        $pin connect $enable_net
        incr moved
    }
    puts "scan: $moved clock gates given scan_en as test enable"
}

# Remove the ties and buffers that drove a port before stitching, once nothing reads them
# The tied-low scan outputs of the RTL reach their ports through buffers. Left behind, such a
# buffer keeps driving a net with the port's name, which the written netlist joins to the port.
proc scan_drop_dead_tie {net} {
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
        }
        if {$loads || [llength [$net getBTerms]]} return
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} return
        set next "NULL"
        set input [$driver findITerm A]
        if {$input ne "NULL"} { set next [$input getNet] }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Clock port that drives a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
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

# Order flops of one chain along a U: up the west half of the strip, down the east half
proc scan_order {flops band} {
    set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach flop $flops {
        if {[lindex $flop 1] < $middle} { lappend up $flop } else { lappend down $flop }
    }
    set ordered {}
    foreach {half direction} [list $up increasing $down decreasing] {
        set rows {}
        foreach flop $half { dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop }
        set turn 0
        foreach row [lsort -integer -$direction [dict keys $rows]] {
            set sense [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
            lappend ordered {*}[lsort -real $sense -index 1 [dict get $rows $row]]
            incr turn
        }
    }
    return $ordered
}

# Stitch chains by place; chains is a list of {clock scan_in scan_out}, and excluded names stay off every chain
proc scan_stitch {chains excluded buffer} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Group placed scan flops by clock domain
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set skip 0
        foreach pattern $excluded { if {[string match $pattern $name]} { set skip 1 } }
        if {$skip} continue
        lassign [$inst getLocation] x y
        dict lappend domains [scan_clock_root [$inst findITerm CLK]] [list $inst $x $y]
    }
    dict for {clock flops} $domains { puts "scan: [llength $flops] flops on $clock" }

    # Share each domain's flops among its chains in strips from west to east
    set per_clock {}
    foreach chain $chains { dict lappend per_clock [lindex $chain 0] $chain }
    set band [expr {5 * [$block getDbUnitsPerMicron]}]
    set buffer_master [$db findMaster $buffer]
    set lengths {}
    dict for {clock group} $per_clock {
        if {![dict exists $domains $clock]} { error "no scan flops on clock $clock" }
        set flops [lsort -real -index 1 [dict get $domains $clock]]
        set count [llength $group]
        set size [expr {([llength $flops] + $count - 1) / $count}]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $group $index] - scan_in scan_out
            set strip [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
            set ordered [scan_order $strip $band]

            # Link scan_in, each flop's QN to the next SI, and the last QN to scan_out
            set net [[$block findBTerm $scan_in] getNet]
            foreach flop $ordered {
                set inst [lindex $flop 0]
                [$inst findITerm SI] connect $net
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block [string map {[ _ ] _ . _ $ _} [$inst getName]]_scan]
                    [$inst findITerm QN] connect $net
                }
            }
            scan_drive_port $block $buffer_master $scan_out $net
            lappend lengths $scan_in [llength $ordered]
        }
    }
    return $lengths
}

# Drive an output port from a net through a buffer of its own
proc scan_drive_port {block master port net} {
    set term [$block findBTerm $port]
    set old [$term getNet]
    $term disconnect
    scan_drop_dead_tie $old
    set label [string map {[ _ ] ""} $port]
    set out [odb::dbNet_create $block ${label}_scan]
    $term connect $out
    set cell [odb::dbInst_create $block $master ${label}_buffer]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out

    # Put the buffer at its port for the legalizer
    set box [$term getBBox]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
}

# Move each chain's ports on the south edge to the free pin track nearest the chain's end flops, within the feet
proc scan_place_ports {chains feet layer} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
    set tracks [lsort -integer -unique [$grid getGridX]]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

    # Take the pin size from a port already on that layer at the south edge, and note the tracks in use
    set size ""
    set used {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box yMin] != [[$block getDieArea] yMin]} continue
                lappend used [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$size eq "" && [[$box getTechLayer] getName] eq $layer} {
                    set size [list [expr {([$box xMax] - [$box xMin]) * 1.0 / $units}] [expr {([$box yMax] - [$box yMin]) * 1.0 / $units}]]
                }
            }
        }
    }
    if {$size eq ""} { error "no $layer pin on the south edge to take a size from" }

    foreach chain $chains {
        lassign $chain - scan_in scan_out

        # First flop: the SI on the scan-in net; last flop: the one that drives the scan-out buffer
        set first ""
        foreach term [[[$block findBTerm $scan_in] getNet] getITerms] {
            if {[[$term getMTerm] getName] eq "SI"} { set first [$term getInst] }
        }
        set buffer [$block findInst [string map {[ _ ] ""} $scan_out]_buffer]
        set last [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
        if {$first eq "" || $last eq "NULL"} { error "chain of $scan_in has no end flops" }

        foreach port [list $scan_in $scan_out] flop [list $first $last] {
            set want [lindex [$flop getLocation] 0]

            # Nearest free track inside a foot, at least two tracks from any other pin
            set best ""
            foreach {from to} $feet {
                set low [expr {round($from * $units)}]
                set high [expr {round($to * $units)}]
                foreach x $tracks {
                    if {$x < $low || $x > $high} continue
                    set free 1
                    foreach other $used { if {abs($other - $x) < 2 * $pitch} { set free 0; break } }
                    if {$free && ($best eq "" || abs($x - $want) < abs($best - $want))} { set best $x }
                }
            }
            if {$best eq ""} { error "no free track in the feet for $port" }
            lappend used $best
            set x [expr {$best * 1.0 / $units}]
            place_pin -pin_name $port -layer $layer -location [list $x 0] -pin_size $size -force_to_die_boundary
            puts [format "scan: %s at %.3f um on the south edge, %s at %.1f um" $port $x [$flop getName] [expr {$want * 1.0 / $units}]]
        }

        # Keep the scan-out buffer at its port
        set box [[$block findBTerm $scan_out] getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
    }
}
