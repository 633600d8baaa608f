# Routing markers of a routed DEF, for the repair in the route stage

source $::env(FLOW_TECH)/tech.tcl

# Read the technology, cells, macros and the routed DEF
read_lef $tech(tech_lef)
foreach path $tech(cell_lefs) { read_lef $path }
foreach path [concat $tech(macro_lefs) $::env(MARKER_LEFS)] { read_lef $path }
read_def $::env(MARKER_DEF)

# Check the routed wires in strips across the die, on a grid of about 2.4 um
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {round(2.43 * [$block getDbUnitsPerMicron])}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
# Check strips of about 80 um one at a time, since the whole die at once takes too much memory
set strips [expr {max(1, round([$die dx] / (80.0 * [$block getDbUnitsPerMicron])))}]
set width [expr {([$die dx] + $strips - 1) / $strips}]
set report [open $::env(MARKER_REPORT) w]
set total 0
for {set strip 0} {$strip < $strips} {incr strip} {
    set x1 [expr {[$die xMin] + $strip * $width}]
    set x2 [expr {min([$die xMax], $x1 + $width)}]
    set part $::env(MARKER_REPORT).$strip
    drt::check_drc -box [list $x1 [$die yMin] $x2 [$die yMax]] -output_file $part -marker_name routing$strip
    set count [[$block findMarkerCategory routing$strip] getMarkerCount]
    incr total $count
    puts "markers: strip $strip, x [expr {$x1 / 1000.0}] to [expr {$x2 / 1000.0}] um: $count"
    set channel [open $part]
    puts -nonewline $report [read $channel]
    close $channel
    file delete $part
}
close $report
puts "markers: $total in $::env(MARKER_REPORT)"
