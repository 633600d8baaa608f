# spmv_part settings

set level spmv_part

# Outline: 86.4 by 138.24 um, rows of 0.27 um, sites of 0.054 um, on the 0.144 um pitch that M3 and M5 share
set die_area {0 0 86.4 138.24}
set core_area {0.54 0.54 85.86 137.70}
set utilization_target 62

# Result banks: two facing pairs at the north edge, pins towards each pair's channel
set bank_master fakeregfile_128x64
set bank_y 103.68
set bank_places {
    6.768  MY
    28.08  R0
    49.968 MY
    71.28  R0
}
set bank_halo 1.08

# Pins on the south edge: lanes in the middle, drain on the west side, credit and control on the east side
set pin_layers {M3 M5}
set pin_groups {
    lanes   {18.0 68.4}  {clk wake lane_valid* lane_row* lane_value* lane_x* end_mark}
    drain   {2.88 18.0}  {drain_req drain_index* drain_valid drain_data*}
    control {68.4 83.52} {credit* done ready rst_n scan_en scan_in* scan_out*}
}

# Grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6. The M6 offset puts the straps 0.666 um plus
# multiples of 2.7 um above the outline, so that the top's M8 straps land on them in both rows, the mirrored one too.
set strap_pitch 5.4
set m5_strap {0.12 0.675}
set m6_strap {0.288 0.27}

# Scan: four chains on the core clock
set scan_chains {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend scan_chains [list clk "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_excluded {*sync*stage*}

# Placement
set place_density 0.66
set slvt_cap 0.35
