# spmv_top: Bhilai-SpMV top level, eight spmv_part blocks around a spine
kind = "block"
kit = "asap7"
cells = 64000                  # twice the planned 32,000 of the top's own logic, a ceiling

[limits]
ir_drop_pct = 2.25             # the top's share of 3% per rail; each partition has 0.75%

[routing]
top_layer = "M7"               # the top routes signals on M1 to M7; M8 and M9 carry power

# sustained rate on the random-row bench workload: three quarters of 8 x 2 pipes
[[goal]]
figure = "bench_sustained_nz_per_cycle"
min = 12.0

# outline at RTL freeze: two rows of four partitions, channels of at most 12 um
# (11.664 um on the 0.432 um column pitch), a 90.18 um spine and the west and
# east zones: 399.6 x 324.54 um
[[goal]]
figure = "die_area_um2"
max = 129700

# core clock, functional mode: 1.1 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

# fabric clock, functional mode: 400 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# nonzero stream: the memory fabric is far
[[timing.port]]
name = ["nz_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# vector stream
[[timing.port]]
name = ["vec_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# result drain
[[timing.port]]
name = ["dr_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite configuration port on hclk
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan, clocks and resets in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
