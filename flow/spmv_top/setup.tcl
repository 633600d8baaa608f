# spmv_top settings

set level spmv_top

# Outline: two rows of four partitions around the spine, with the west and east zones beside them. The
# partition's outline is that of its own settings; x stays on the 0.432 um pitch of sites and pin tracks.
set block_master spmv_part
set block_width 72.144
set block_height 116.64
set channel_width 11.664
set spine_height 90.18
set west_width 45.792
set east_width 30.24
set block_halo 0.54

set die_width [format %.3f [expr {$west_width + 4 * $block_width + 3 * $channel_width + $east_width}]]
set die_height [format %.3f [expr {2 * $block_height + $spine_height + 1.08}]]
set die_area [list 0 0 $die_width $die_height]
set core_area [list 0.54 0.54 [format %.3f [expr {$die_width - 0.54}]] [format %.3f [expr {$die_height - 0.54}]]]

# Partitions: the top row upright, the bottom row mirrored, so that every partition's pins face the spine
set block_columns {}
for {set column 0} {$column < 4} {incr column} {
    lappend block_columns [format %.3f [expr {$west_width + $column * ($block_width + $channel_width)}]]
}
set spine_y [format %.3f [expr {0.54 + $block_height}]]
set block_rows [list [format %.3f [expr {$spine_y + $spine_height}]] R0 0.54 MX]

# Spine between the rows, west zone for input, pairing and dispatch, east zone for the drain
set spine_top [format %.3f [expr {$spine_y + $spine_height}]]
set spine [list 0.54 $spine_y [lindex $core_area 2] $spine_top]
set west_zone [list 0.54 0.54 $west_width [lindex $core_area 3]]
set east_zone [list [format %.3f [expr {$die_width - $east_width}]] 0.54 {*}[lrange $core_area 2 3]]

# Middle of each channel, west to east
set channel_middles {}
foreach column [lrange $block_columns 0 end-1] {
    lappend channel_middles [expr {$column + $block_width + $channel_width / 2}]
}
lassign $channel_middles channel_0 channel_1 channel_2

# Pins: streams on the west edge at the spine, drain on the east edge, AHB-Lite and the resets under the west zone,
# the clock at the central channel, and each partition's scan ports at the foot of the channel beside it
proc partition_scan_ports {parts} {
    set names {}
    foreach part $parts {
        for {set chain [expr {4 * $part}]} {$chain < 4 * $part + 4} {incr chain} {
            lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
    }
    return $names
}
proc span {from to} { list [format %.1f $from] [format %.1f $to] }
set top_chain_ports {}
for {set chain 32} {$chain < 40} {incr chain} { lappend top_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]" }

# Feet of the west zone, the channels and the east zone, where a wire from the south edge reaches the spine.
# The top's own chain ports start in the east foot and move after stitching to the foot nearest their chain's ends.
set scan_feet [list {*}[span [expr {$die_width - $east_width + 0.4}] [expr {$die_width - 1.4}]] 1.0 [expr {$west_width - 1.0}]]
foreach middle $channel_middles {
    lappend scan_feet {*}[span [expr {$middle - 5.6}] [expr {$middle + 5.6}]]
}
set pin_groups [list \
    nonzero left   [span [expr {$spine_y - 14.8}] [expr {$spine_top + 15.0}]] {M4 M6} {nz_*} \
    vector  left   [span [expr {$spine_y - 42.8}] [expr {$spine_y - 14.8}]]  {M4 M6} {vec_*} \
    drain   right  [span [expr {$spine_y - 10.8}] [expr {$spine_top + 11.0}]] {M4 M6} {dr_*} \
    ahb     bottom {2.0 44.0} {M3 M5} {hclk hresetn rst_n hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hreadyout hrdata* hresp} \
    scan_0  bottom [span [expr {$channel_0 - 5.6}] [expr {$channel_0 + 5.6}]] {M3 M5} [partition_scan_ports {0 4}] \
    scan_1  bottom [span [expr {$channel_1 - 5.6}] [expr {$channel_1 - 1.1}]] {M3 M5} [partition_scan_ports {1 5}] \
    clock   bottom [span [expr {$channel_1 - 0.7}] [expr {$channel_1 + 0.7}]] {M3 M5} {clk} \
    scan_2  bottom [span [expr {$channel_2 - 5.6}] [expr {$channel_2 + 5.6}]] {M3 M5} [partition_scan_ports {2 6}] \
    test    bottom [span [expr {$die_width - $east_width + 0.4}] [expr {$die_width - 1.4}]] {M3 M5} [concat [partition_scan_ports {3 7}] scan_en] \
    chains  bottom $scan_feet {M3 M5} $top_chain_ports \
]

# Grid: the zones' M1 and M2 rails and M5 and M6 straps as in the partition, M8 and M9 mesh over the die
set strap_pitch 5.4
set m5_strap {0.12 0.675}
set m6_strap {0.288}
# M7 every 5.4 um per net, so that a partition's M6 supply pin, 0.288 um wide, meets a via stack every 5.4 um
set m7_strap {0.544 5.4}
set m8_strap {1.6 10.8}
set m9_strap {1.6 10.8}

# Bumps: 16 um pads at 43.2 um per net, VSS staggered half a pitch from VDD in both directions
set bump_pitch 43.2
set bump_pad 16.0

# Scan: seven chains on the core clock and one on the fabric clock; the partitions keep their own
set scan_chains {}
for {set chain 32} {$chain < 39} {incr chain} {
    lappend scan_chains [list clk "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend scan_chains [list hclk {scan_in[39]} {scan_out[39]}]
set scan_excluded {*sync*stage*}

# Placement: the partitions take 57% of the core, and the zones little more than the wiring of the spine
set utilization_target 70
set place_density 0.6
set slvt_cap 0.35

# Hold padding of the stream and bus inputs ahead of their fan-out, which the clock-tree and global-route
# stages run before their hold repair; inputs into more registers than the limit are left to the repair
set hold_padded_inputs {nz_data* nz_keep* nz_valid nz_last vec_data* vec_valid vec_last dr_ready
    hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}
set hold_pad_cell BUFx2_ASAP7_75t_R
set hold_pad_room 60
set hold_pad_fanout 4

# Control nets, which keep the router's sharp edges beside the partitions: the partitions' reset, scan
# enable and wake pins, the enables of the zone clock gates, and the scan enable tree
set control_block_pins {rst_n scan_en wake}
set control_gates *_gate.u_icg

# Edge that the control nets' drivers are sized for on global routes, 11 ps inside the 71 ps that the
# layout check holds them to on extracted routes, and the drive strengths to step through: buffers of
# the scan enable tree, and the inverters and scan flops that drive the wake nets
set control_edge_target 60
set control_drive_sizes {BUF {2 3 4 4f 5 6f 8 10 12 16f 24} INV {1 2 3 4 5 6 8 11 13} SDFH {1 2 3 4}}

# Edge that the ECO sizes control nets for on extracted routes, 5 ps inside the layout check's 71 ps, to
# allow for the nets that it routes again
set control_eco_target 66

# Clock tree: LVT buffers, skew bound for the port registers, hold margin for extraction
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 20
set hold_margin 10

# Routing: fillers of every flavour after the route, since the rows take the flavour of their neighbours
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
