# Top nets with wiring faults

# List the nets that check_wiring faults by metal alone (opens, dead ends, rings, joints), one a line of
# its verbose report as "KIND NET LAYER (X, Y)"; a line of another form stops the stage
with_output_to_variable report { set fault_count [check_wiring -verbose] }
set faulty_nets {}
foreach line [split $report \n] {
    if {$line eq "" || [string match {\[INFO *} $line]} continue
    if {![regexp {^(\w+) (\S+) (M\d+) \(} $line -> kind name layer]} { error "wiring: unread line of check_wiring: $line" }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "wiring: no net $name" }
    lappend faulty_nets $net
    puts "wiring: $kind on $name at $layer"
}
set faulty_nets [lsort -unique $faulty_nets]
if {[llength $faulty_nets] == 0 && $fault_count > 0} { error "wiring: $fault_count faults but no net read" }
