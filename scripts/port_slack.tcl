# Port slack table

# Write the worst setup and hold slack of every data port, one line a port and check:
# PORT DIRECTION CHECK CORNER SLACK_PS, with "none" where no timed path meets the port
proc write_port_slack {path checks} {
    set ports {}
    foreach port [all_inputs -no_clocks] { lappend ports [list [get_full_name $port] input $port] }
    foreach port [all_outputs] { lappend ports [list [get_full_name $port] output $port] }
    set channel [open $path w]
    foreach entry [lsort -index 0 -dictionary $ports] {
        lassign $entry name direction port
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {check corner} $checks {
            set kind [expr {$check eq "setup" ? "max" : "min"}]
            set worst ""
            foreach found [find_timing_paths $side $port -path_delay $kind -corner $corner -group_path_count 1] {
                set slack [get_property $found slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst ne ""} { set worst [format %.2f $worst] } else { set worst none }
            puts $channel "$name $direction $check $corner $worst"
        }
    }
    close $channel
    puts "port_slack: [llength $ports] ports in $path"
}
