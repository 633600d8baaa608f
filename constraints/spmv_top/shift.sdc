# spmv_top scan shift mode

set core_period 10000
set fabric_period 10000

# Core shift clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric shift clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
    # A flat session of both levels names the top's own register nearest the mean, since the
    # partitions' registers are no part of the top's ports' budget.
    set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
    set fabric [list -clock hclk -reference_pin [get_pins [dict get $::port_reference hclk]]]
} else {
    set core [at_mean_arrival clk]
    set fabric [at_mean_arrival hclk]
}

# Scan chains split by clock: chain 39 is on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports {scan_in[39]}]
set fabric_scan_out [get_ports {scan_out[39]}]

# Stream and AHB-Lite ports share the shift budget of 40% of the period
set core_budget [expr {0.4 * $core_period}]
set fabric_budget [expr {0.4 * $fabric_period}]
set core_inputs [get_ports {nz_valid nz_data* nz_keep* nz_last vec_valid vec_data* vec_last dr_ready}]
set core_outputs [get_ports {nz_ready vec_ready dr_valid dr_data* dr_last}]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$core -max $core_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $core_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max $fabric_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $fabric_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Resets, scan enable and scan chains
# Scan enable has no case analysis in this mode, so its paths to the scan flops and to the clock
# gates' test enables are timed at the shift period, and the capture paths with them.
set_input_delay {*}$core -max $core_budget [get_ports {rst_n scan_en}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en}]
set_input_delay {*}$fabric -max $fabric_budget [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
set_input_delay {*}$core -max $core_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $fabric_budget $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max $fabric_budget $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out

# Clock crossings
# The core and fabric clocks are asynchronous, and every crossing is a request and acknowledge
# handshake behind a two-stage synchronizer. Bound the data's spread to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period
# The same bound from the fabric side.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period
# hresetn also clears the first stage of the core's synchronizer of the fabric reset, which takes it
# asynchronously. Its bound counts from the port, so it gets one core period beyond the port's own budget.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] [expr {0.4 * $fabric_period + $core_period}]
# rst_n clears the first stage of the fabric's synchronizer of the core reset in the same way.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk] [expr {0.4 * $core_period + $fabric_period}]
# Hold between unrelated clocks has no meaning, and the bound above already limits the spread.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same from the fabric side.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
