# spmv_part settings

set level spmv_part

# Outline: 72.144 by 116.64 um, derived at RTL freeze from the routed area at 62% utilization (flow page).
# The width is a multiple of 0.432 um (sites and the M3 and M5 pitch), the height of 2.16 um (rows and M4).
set die_area {0 0 72.144 116.64}
set core_area {0.54 0.54 71.604 116.10}
set utilization_target 62

# Result banks: two facing pairs at the north edge, pins towards each pair's channel. The outer banks
# stand at the core's edges, because rows left beside them would be too short for taps. The upright banks
# stand 0.016 um off the M5 pitch, so that an M5 track runs just outside their pin edge, as it does for the
# mirrored ones; on the pitch, the router reaches their pins by vias inside the bank, against its M4 rails.
set bank_master fakeregfile_128x64
set bank_y 82.08
set bank_places {
    0.576  MY
    21.904 R0
    41.904 MY
    63.232 R0
}
set bank_halo 1.08

# Pins on the south edge: lanes in the middle, drain on the west side, credit and control on the east side
set pin_layers {M3 M5}
set pin_groups {
    lanes   {16.2 59.04}  {clk wake lane_valid* lane_row* lane_value* lane_x* end_mark}
    drain   {2.88 16.2}   {drain_req drain_index* drain_valid drain_data*}
    control {59.04 69.696} {credit* done ready rst_n scan_en scan_in* scan_out*}
}

# Grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6. The M6 offset puts the straps 0.666 um plus
# multiples of 2.7 um above the outline, so that the top's M8 straps land on them in both rows, the mirrored one too.
set strap_pitch 5.4
set m5_strap {0.12 0.675}

# M5 straps at half the M6 pitch, so that the thin M1 and M2 rails carry current over 1.35 um at most
set m5_pitch 2.7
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

# Clock tree: LVT buffers, skew bound for the port registers, hold margin for flat timing and extraction
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set bank_clock_buffer BUFx8_ASAP7_75t_L
set clock_max_skew 20
set hold_margin 10

# Routing: fillers of every flavour after the route, since the rows take the flavour of their neighbours
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
