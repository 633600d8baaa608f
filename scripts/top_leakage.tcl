# Leakage of the top's own cells

source $::env(FLOW_TECH)/tech.tcl
set flow $::env(LEAKAGE_FLOW)
set corner $::env(LEAKAGE_CORNER)

# Read one corner, the top's routed layout and the partitions as their views
read_lef $tech(tech_lef)
foreach path $tech(cell_lefs) { read_lef $path }
foreach path $tech(macro_lefs) { read_lef $path }
read_lef $flow/spmv_part/views/spmv_part.lef
foreach path $tech(libs,$corner) { read_liberty $path }
foreach path $tech(macro_libs) { read_liberty $path }
read_liberty $flow/spmv_part/views/spmv_part_$corner.lib
read_def $flow/spmv_top/route.def

# Report the static power alone, which needs no activity
puts "leakage: spmv_top $corner"
report_power -digits 6
