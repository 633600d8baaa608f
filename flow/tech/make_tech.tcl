# Technology set-up from the installed ASAP7 kit

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh make_tech.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}
lassign $argv platform out
file mkdir $out
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# Threshold flavours in use: RVT carries the wrappers' clock gate, LVT is free, SLVT is capped later
set flavours {R L SL}
array set vt_name {R RVT L LVT SL SLVT}
set corners {ss SS tt TT ff FF}

proc lib_cells {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set names {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} { lappend names $name }
    }
    close $channel
    return $names
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "wrote $path"
}

# Collect Liberty files per corner
foreach {corner tag} $corners {
    set files($corner) {}
    foreach flavour $flavours {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_$vt_name($flavour)_${tag}_nldm_*.lib*]]
            if {![llength $found]} {
                puts stderr "no $group $vt_name($flavour) $tag library in $lib_dir"
                exit 1
            }
            # Take the oldest release where the kit has two, since the other groups share only that one
            lappend files($corner) [lindex $found 0]
        }
    }
}
set macro_lib $lib_dir/fakeregfile_128x64.lib
set macro_lef $lef_dir/fakeregfile_128x64.lef
foreach path [list $macro_lib $macro_lef] {
    if {![file exists $path]} { puts stderr "missing $path"; exit 1 }
}

# Sort cells into usable and barred
set usable {}
set barred {}
foreach path $files(ss) {
    foreach cell [lib_cells $path] {
        regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $cell -> base flavour
        if {[regexp {x[0-9]*p[0-9]+[A-Z]*$} $base]} {
            lappend barred $cell
        } else {
            lappend usable $cell
        }
    }
}
puts "cells: [llength $usable] usable, [llength $barred] fractional drives barred"

# Bar the flops without a scan twin and the scan flops for synthesis
set synth_barred $barred
foreach cell $usable {
    if {[regexp {^(DFFHQx4|DFFLQx4|SDF[HL]x[0-9])_} $cell]} { lappend synth_barred $cell }
}

write_file $out/cells.txt "[join [lsort $usable] \n]\n"
write_file $out/dont_use.txt "[join [lsort $barred] \n]\n"
write_file $out/synth_dont_use.txt "[join [lsort -unique $synth_barred] \n]\n"

# Layer pitches and widths from the technology LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set channel [open $tech_lef r]
set layer ""
while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(M[0-9])\s*$} $line -> layer]} continue
    if {$layer eq ""} continue
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer ""; continue }
    if {[regexp {^\s*DIRECTION\s+(\S+)} $line -> value]} { set direction($layer) $value }
    if {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value] && ![info exists width($layer)]} { set width($layer) $value }
    if {[regexp {^\s*PITCH\s+([0-9.]+)(\s+([0-9.]+))?\s*;} $line -> first - second]} {
        set pitch($layer) [list $first [expr {$second eq "" ? $first : $second}]]
    }
}
close $channel

# Routing tracks: M2 follows the cells' 36 nm pin grid inside each 270 nm row
set tracks "# Routing tracks\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lassign $pitch($layer) pitch_x pitch_y
    set offset [format %.3f [expr {$width($layer) / 2.0}]]
    if {$layer eq "M2"} {
        foreach y {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
            append tracks "make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y -y_pitch 0.270\n"
        }
        continue
    }
    if {$layer eq "M1"} { set pitch_y $pitch_x }
    append tracks "make_tracks $layer -x_offset $offset -x_pitch $pitch_x -y_offset $offset -y_pitch $pitch_y\n"
}
write_file $out/tracks.tcl $tracks

# Wire resistance from the extraction rules, for every layer
set rules $platform/rcx_patterns.rules
set channel [open $rules r]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^Metal ([0-9]) (RESOVER|OVER) 0$} $line -> level kind]} { set section $level,$kind; set rows($section) {}; continue }
    if {[regexp {^END DIST} $line]} { set section ""; continue }
    if {$section ne "" && [regexp {^[0-9.eE+-]+(\s+[0-9.eE+-]+){3}$} [string trim $line]]} {
        lappend rows($section) [string trim $line]
    }
}
close $channel

# Capacitance per um over the layer below at minimum spacing, both neighbours
proc rule_cap {rows spacing} {
    set previous {}
    foreach row $rows {
        lassign $row distance coupling fringe
        if {$distance >= $spacing} {
            if {$previous eq ""} { return [expr {2 * $coupling + $fringe}] }
            lassign $previous d0 c0 f0
            set t [expr {($spacing - $d0) / ($distance - $d0)}]
            return [expr {2 * ($c0 + $t * ($coupling - $c0)) + $f0 + $t * ($fringe - $f0)}]
        }
        set previous $row
    }
    lassign $previous - coupling fringe
    return [expr {2 * $coupling + $fringe}]
}

# Resistance of every layer from the rules at its minimum width
set rc "# Layer RC in kohm and fF per um\n"
foreach level {1 2 3 4 5 6 7 8 9} {
    set resistance($level) [lindex [lindex $rows($level,RESOVER) 0] 3]
}

# Capacitance of M2 to M6 from the fit to the routed partition's extraction, M1 and M7 as the kit's correlation
set capacitance(1) 1e-10
set capacitance(7) 1.47030E-01
set channel [open [file join [file dirname [info script]] layer_capacitance.txt] r]
while {[gets $channel line] >= 0} {
    if {[regexp {^M([2-6])\s+([0-9.eE+-]+)$} [string trim $line] -> level value]} { set capacitance($level) $value }
}
close $channel
foreach level {2 3 4 5 6} {
    if {![info exists capacitance($level)]} { error "layer_capacitance.txt gives no capacitance for M$level" }
}

# M8 and M9 carry power only: the rules' capacitance, scaled by M7's correlation
set spacing7 [expr {[lindex $pitch(M7) 0] - $width(M7)}]
set scale [expr {$capacitance(7) / (1000.0 * [rule_cap $rows(7,OVER) $spacing7])}]
foreach level {8 9} {
    set spacing [expr {[lindex $pitch(M$level) 0] - $width(M$level)}]
    set capacitance($level) [expr {1000.0 * [rule_cap $rows($level,OVER) $spacing] * $scale}]
}
foreach level {1 2 3 4 5 6 7 8 9} {
    append rc [format "set_layer_rc -layer M%d -resistance %.5E -capacitance %.5E\n" $level $resistance($level) $capacitance($level)]
    puts [format "M%d: %.5E kohm/um, %.5E fF/um" $level $resistance($level) $capacitance($level)]
}
append rc "\n# Via resistance in kohm\n"
foreach {via value} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03} {
    append rc "set_layer_rc -via $via -resistance $value\n"
}
append rc "\n# Estimates before routing\n"
append rc "set_wire_rc -signal -layers {M2 M3 M4 M5}\n"
append rc "set_wire_rc -clock -layer M5\n"
write_file $out/rc.tcl $rc

# Paths for the flow and synthesis
set text "# ASAP7 set-up generated from $platform\n"
append text "set tech(platform) [list $platform]\n"
append text "set tech(tech_lef) [list $tech_lef]\n"
set cell_lefs {}
foreach flavour $flavours { lappend cell_lefs [lindex [glob $lef_dir/asap7sc7p5t_28_${flavour}_1x_*.lef] 0] }
append text "set tech(cell_lefs) [list $cell_lefs]\n"
append text "set tech(macro_lefs) [list [list $macro_lef]]\n"
foreach {corner tag} $corners {
    append text "set tech(libs,$corner) [list $files($corner)]\n"
}
append text "set tech(macro_libs) [list [list $macro_lib]]\n"
append text "set tech(rules) [list $rules]\n"
set cell_gds {}
foreach flavour $flavours { lappend cell_gds [lindex [glob $platform/gds/asap7sc7p5t_28_${flavour}_*.gds] 0] }
append text "set tech(cell_gds) [list $cell_gds]\n"
append text "set tech(layers) [list $platform/KLayout/asap7.lyt]\n"
append text "set tech(site) asap7sc7p5t\n"
append text "set tech(tap) TAPCELL_ASAP7_75t_L\n"
append text "set tech(tie_high) {TIEHIx1_ASAP7_75t_L H}\n"
append text "set tech(tie_low) {TIELOx1_ASAP7_75t_L L}\n"
append text "set tech(fill) {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}\n"
append text "set tech(dont_use) \[split \[string trim \[read \[open [list $out/dont_use.txt]\]\]\] \\n\]\n"
append text "set tech(signal_layers,spmv_part) M2-M6\n"
append text "set tech(clock_layers,spmv_part) M4-M6\n"
append text "set tech(signal_layers,spmv_top) M2-M7\n"
append text "set tech(clock_layers,spmv_top) M4-M7\n"
append text "set tech(tracks) [list $out/tracks.tcl]\n"
append text "set tech(rc) [list $out/rc.tcl]\n"
write_file $out/tech.tcl $text

# Liberty lists for make
set text ""
foreach {corner tag} $corners {
    append text "TECH_LIBS_[string toupper $corner] := $files($corner)\n"
}
append text "TECH_MACRO_LIB := $macro_lib\n"
append text "TECH_MACRO_LEF := $macro_lef\n"
append text "TECH_LEF := $tech_lef\n"
append text "TECH_CELL_LEFS := $cell_lefs\n"
append text "TECH_CELL_GDS := $cell_gds\n"
append text "TECH_LAYERS := $platform/KLayout/asap7.lyt\n"
write_file $out/tech.mk $text
