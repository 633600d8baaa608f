# spmv_top settings

set level spmv_top

# Outline: two rows of four partitions, 12.096 um apart, around a spine of 90.18 um; x on the 0.432 um pitch of sites and pin tracks
set die_area {0 0 457.92 367.74}
set core_area {0.54 0.54 457.38 367.2}
set block_master spmv_part
set block_columns {45.792 144.288 242.784 341.28}
set block_rows {
    228.96 R0
    0.54   MX
}
set block_halo 0.54

# Spine between the rows, west zone for input, pairing and dispatch, east zone for the drain
set spine {0.54 138.78 457.38 228.96}
set west_zone {0.54 0.54 45.792 367.2}
set east_zone {427.68 0.54 457.38 367.2}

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
set top_scan_ports {scan_en}
for {set chain 32} {$chain < 40} {incr chain} { lappend top_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]" }
set pin_groups [list \
    nonzero left   {124.0 244.0} {M4 M6} {nz_*} \
    vector  left   {96.0 124.0}  {M4 M6} {vec_*} \
    drain   right  {128.0 240.0} {M4 M6} {dr_*} \
    ahb     bottom {2.0 44.0}    {M3 M5} {hclk hresetn rst_n hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hreadyout hrdata* hresp} \
    scan_0  bottom {132.6 143.8} {M3 M5} [partition_scan_ports {0 4}] \
    scan_1  bottom {231.1 235.6} {M3 M5} [partition_scan_ports {1 5}] \
    clock   bottom {236.0 237.5} {M3 M5} {clk} \
    scan_2  bottom {329.6 340.8} {M3 M5} [partition_scan_ports {2 6}] \
    test    bottom {428.0 456.5} {M3 M5} [concat [partition_scan_ports {3 7}] $top_scan_ports] \
]

# Grid: the zones' M1 and M2 rails and M5 and M6 straps as in the partition, M8 and M9 mesh over the die
set strap_pitch 5.4
set m5_strap {0.12 0.675}
set m6_strap {0.288}
set m8_strap {1.6 10.8}
set m9_strap {1.6 21.6}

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
