#!/usr/bin/env tclsh
# Port slack comparison

if {[llength $argv] != 4} {
    puts "usage: port_slack_compare.tcl LABEL REFERENCE CANDIDATE TOLERANCE_PS"
    exit 2
}
lassign $argv label reference candidate tolerance
set failures 0

proc fail {message} {
    global label failures
    puts "$label: $message"
    incr failures
}

# Read a table of PORT DIRECTION CHECK CORNER SLACK lines
proc read_table {path} {
    set table {}
    if {![file readable $path]} {
        fail "$path is missing"
        return $table
    }
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[llength $line] != 5 || ([lindex $line 4] ne "none" && ![string is double -strict [lindex $line 4]])} {
            fail "$path:$number: unparsed line: $line"
            continue
        }
        lassign $line port direction check corner slack
        dict set table [list $port $direction $check $corner] $slack
    }
    close $channel
    if {![dict size $table]} { fail "$path holds no ports" }
    return $table
}

puts "$label: $reference against $candidate, tolerance $tolerance ps"
set before [read_table $reference]
set after [read_table $candidate]
if {$failures} {
    puts "$label FAIL: the tables could not be read"
    exit 1
}

# Pair the entries and group them by port name without its index
set groups {}
dict for {key slack} $before {
    lassign $key port direction check corner
    if {![dict exists $after $key]} {
        fail "$port $check $corner: missing from $candidate"
        continue
    }
    set other [dict get $after $key]
    set group [list [regsub {\[[0-9]+\]$} $port {}] $direction $check $corner]
    if {![dict exists $groups $group]} { dict set groups $group [list 0 none none 0.0 {}] }
    lassign [dict get $groups $group] count worst_before worst_after largest where
    incr count
    if {($slack eq "none") != ($other eq "none")} {
        fail "$port $check $corner: $slack against $other"
    } elseif {$slack ne "none"} {
        set difference [expr {$other - $slack}]
        if {abs($difference) > $tolerance} { fail [format "%s %s %s: %.2f against %.2f ps" $port $check $corner $slack $other] }
        if {abs($difference) >= abs($largest)} { set largest $difference; set where $port }
        if {$worst_before eq "none" || $slack < $worst_before} { set worst_before $slack }
        if {$worst_after eq "none" || $other < $worst_after} { set worst_after $other }
    }
    dict set groups $group [list $count $worst_before $worst_after $largest $where]
}
dict for {key slack} $after {
    if {![dict exists $before $key]} { fail "[lindex $key 0] [lrange $key 2 3]: missing from $reference" }
}

# Print the worst slack of each group on both sides and the largest difference
puts [format "%-14s %-7s %-6s %-7s %6s %11s %11s %9s  %s" group dir check corner ports reference candidate "diff" "at port"]
foreach group [lsort -dictionary [dict keys $groups]] {
    lassign $group name direction check corner
    lassign [dict get $groups $group] count worst_before worst_after largest where
    puts [format "%-14s %-7s %-6s %-7s %6d %11s %11s %9.2f  %s" $name $direction $check $corner $count \
        $worst_before $worst_after $largest $where]
}

if {$failures} {
    puts "$label FAIL: $failures problem(s)"
    exit 1
}
puts "$label PASS: [dict size $before] port checks within $tolerance ps"
