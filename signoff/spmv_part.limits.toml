# spmv_part: one of the eight identical partitions of Bhilai-SpMV
kind = "block"
kit = "asap7"
cells = 72000                  # twice the planned 36,000, a ceiling

[limits]
ir_drop_pct = 0.75             # the partition's share of 3% per rail; the top has 2.25%

[routing]
top_layer = "M6"               # partitions route on M1 to M6

[power]
macro_mw.fakeregfile_128x64 = 3.0   # each SRAM taken at 3 mW, an estimate

# outline at RTL freeze: routed area at 62% utilization, 72.144 x 116.64 um (1.62:1)
[[goal]]
figure = "die_area_um2"
max = 8415

# core clock, functional mode: 1.1 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
