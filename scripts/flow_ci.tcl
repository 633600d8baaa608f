# Flow CI verdict from the routed levels' own reports

if {![llength $argv]} {
    puts stderr "usage: tclsh scripts/flow_ci.tcl LEVEL_DIR ..."
    exit 2
}

# Keys of signoff/pending that the flow may leave open: flow-LEVEL-drc, flow-LEVEL-setup, flow-LEVEL-hold, flow-LEVEL-margin and flow-LEVEL-wiring
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match flow-* $key]} { lappend pending $key }
    }
    close $channel
}

set failures 0

proc verdict {level item ok text {excusable 0}} {
    global pending failures
    if {$ok} {
        puts "PASS $level $text"
    } elseif {$excusable && "flow-$level-$item" in $pending} {
        puts "OPEN $level $text (listed as flow-$level-$item in signoff/pending)"
    } else {
        puts "FAIL $level $text"
        incr failures
    }
}

foreach dir $argv {
    set level [file tail $dir]
    puts "flow-ci: $level"

    # Figures of the routed level
    set path $dir/reports/route_checks.txt
    if {![file exists $path]} {
        verdict $level report 0 "no $path: the level did not reach detailed routing"
        continue
    }
    set channel [open $path]
    array unset figure
    foreach line [split [string trim [read $channel]] \n] { set figure([lindex $line 0]) [lindex $line 1] }
    close $channel

    # Constraints that name nothing, in every stage's log
    set unmatched {}
    foreach log [lsort [glob -nocomplain $dir/logs/*.log]] {
        set channel [open $log]
        foreach line [split [read $channel] \n] {
            if {[regexp {\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)} $line]} {
                lappend unmatched "[file tail $log]: $line"
            }
        }
        close $channel
    }

    verdict $level untimed [expr {$figure(untimed_lines) == 0}] "unconstrained endpoints and unclocked pins: $figure(untimed_lines) lines in route_untimed.txt"
    verdict $level unmatched [expr {![llength $unmatched]}] "constraints that match nothing: [llength $unmatched][expr {[llength $unmatched] ? ", first [lindex $unmatched 0]" : ""}]"
    verdict $level placement [expr {$figure(illegal_placement) == 0}] "illegal macros and placement faults: $figure(illegal_placement)"
    verdict $level supply [expr {$figure(unconnected_supply) == 0}] "unconnected supply pins and broken grids: $figure(unconnected_supply)"
    verdict $level unrouted [expr {$figure(unrouted_nets) == 0}] "unrouted nets $figure(unrouted_nets)"
    verdict $level wiring [expr {$figure(wiring_faults) == 0}] "wiring faults $figure(wiring_faults)" 1
    verdict $level drc [expr {$figure(router_markers) == 0}] "router markers: $figure(router_markers)" 1
    # Setup margin of every stage, as its report judged it
    foreach stage {place cts grt drt route} {
        set report $dir/reports/$stage.txt
        set line ""
        if {[file exists $report]} {
            set channel [open $report]
            foreach text [split [read $channel] \n] { if {[string match "$stage: setup margin *" $text]} { set line $text } }
            close $channel
        }
        if {$line eq ""} {
            verdict $level margin 0 "$stage: no setup margin line in $report"
        } else {
            verdict $level margin [regexp { met by } $line] $line 1
        }
    }
    verdict $level setup [expr {$figure(setup_slow_ps) >= 0}] "setup slack at the slow corner: $figure(setup_slow_ps) ps" 1
    verdict $level hold [expr {$figure(hold_slow_ps) >= 0 && $figure(hold_fast_ps) >= 0}] "hold slack: $figure(hold_slow_ps) ps slow, $figure(hold_fast_ps) ps fast" 1
}

if {$failures} {
    puts "flow-ci: FAILED ($failures)"
    exit 1
}
puts "flow-ci: passed"
