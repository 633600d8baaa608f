# spmv_top sign-off configuration
include = "signoff/spmv_top.limits.toml"
design = "designs/spmv_top.json"
patience = 4

[files]
synth = "build/flow/spmv_top/synth/netlist.v"
def = "build/flow/spmv_top/route.def"
gds = "build/flow/spmv_top/final.gds"

# Bump feed points, as the top's floorplan step writes them to build/flow/spmv_top/power_sources.toml
[power]
sources.VDD = [["M9", 5.940, 21.600], ["M9", 5.940, 64.800], ["M9", 5.940, 108.000], ["M9", 5.940, 151.200], ["M9", 5.940, 194.400], ["M9", 5.940, 237.600], ["M9", 5.940, 280.800], ["M9", 49.140, 21.600], ["M9", 49.140, 64.800], ["M9", 49.140, 108.000], ["M9", 49.140, 151.200], ["M9", 49.140, 194.400], ["M9", 49.140, 237.600], ["M9", 49.140, 280.800], ["M9", 92.340, 21.600], ["M9", 92.340, 64.800], ["M9", 92.340, 108.000], ["M9", 92.340, 151.200], ["M9", 92.340, 194.400], ["M9", 92.340, 237.600], ["M9", 92.340, 280.800], ["M9", 135.540, 21.600], ["M9", 135.540, 64.800], ["M9", 135.540, 108.000], ["M9", 135.540, 151.200], ["M9", 135.540, 194.400], ["M9", 135.540, 237.600], ["M9", 135.540, 280.800], ["M9", 178.740, 21.600], ["M9", 178.740, 64.800], ["M9", 178.740, 108.000], ["M9", 178.740, 151.200], ["M9", 178.740, 194.400], ["M9", 178.740, 237.600], ["M9", 178.740, 280.800], ["M9", 221.940, 21.600], ["M9", 221.940, 64.800], ["M9", 221.940, 108.000], ["M9", 221.940, 151.200], ["M9", 221.940, 194.400], ["M9", 221.940, 237.600], ["M9", 221.940, 280.800], ["M9", 265.140, 21.600], ["M9", 265.140, 64.800], ["M9", 265.140, 108.000], ["M9", 265.140, 151.200], ["M9", 265.140, 194.400], ["M9", 265.140, 237.600], ["M9", 265.140, 280.800], ["M9", 308.340, 21.600], ["M9", 308.340, 64.800], ["M9", 308.340, 108.000], ["M9", 308.340, 151.200], ["M9", 308.340, 194.400], ["M9", 308.340, 237.600], ["M9", 308.340, 280.800], ["M9", 351.540, 21.600], ["M9", 351.540, 64.800], ["M9", 351.540, 108.000], ["M9", 351.540, 151.200], ["M9", 351.540, 194.400], ["M9", 351.540, 237.600], ["M9", 351.540, 280.800], ["M9", 394.740, 21.600], ["M9", 394.740, 64.800], ["M9", 394.740, 108.000], ["M9", 394.740, 151.200], ["M9", 394.740, 194.400], ["M9", 394.740, 237.600], ["M9", 394.740, 280.800]]
sources.VSS = [["M9", 16.740, 21.600], ["M9", 16.740, 64.800], ["M9", 16.740, 108.000], ["M9", 16.740, 151.200], ["M9", 16.740, 194.400], ["M9", 16.740, 237.600], ["M9", 16.740, 280.800], ["M9", 59.940, 21.600], ["M9", 59.940, 64.800], ["M9", 59.940, 108.000], ["M9", 59.940, 151.200], ["M9", 59.940, 194.400], ["M9", 59.940, 237.600], ["M9", 59.940, 280.800], ["M9", 103.140, 21.600], ["M9", 103.140, 64.800], ["M9", 103.140, 108.000], ["M9", 103.140, 151.200], ["M9", 103.140, 194.400], ["M9", 103.140, 237.600], ["M9", 103.140, 280.800], ["M9", 146.340, 21.600], ["M9", 146.340, 64.800], ["M9", 146.340, 108.000], ["M9", 146.340, 151.200], ["M9", 146.340, 194.400], ["M9", 146.340, 237.600], ["M9", 146.340, 280.800], ["M9", 189.540, 21.600], ["M9", 189.540, 64.800], ["M9", 189.540, 108.000], ["M9", 189.540, 151.200], ["M9", 189.540, 194.400], ["M9", 189.540, 237.600], ["M9", 189.540, 280.800], ["M9", 232.740, 21.600], ["M9", 232.740, 64.800], ["M9", 232.740, 108.000], ["M9", 232.740, 151.200], ["M9", 232.740, 194.400], ["M9", 232.740, 237.600], ["M9", 232.740, 280.800], ["M9", 275.940, 21.600], ["M9", 275.940, 64.800], ["M9", 275.940, 108.000], ["M9", 275.940, 151.200], ["M9", 275.940, 194.400], ["M9", 275.940, 237.600], ["M9", 275.940, 280.800], ["M9", 319.140, 21.600], ["M9", 319.140, 64.800], ["M9", 319.140, 108.000], ["M9", 319.140, 151.200], ["M9", 319.140, 194.400], ["M9", 319.140, 237.600], ["M9", 319.140, 280.800], ["M9", 362.340, 21.600], ["M9", 362.340, 64.800], ["M9", 362.340, 108.000], ["M9", 362.340, 151.200], ["M9", 362.340, 194.400], ["M9", 362.340, 237.600], ["M9", 362.340, 280.800]]

[[mode]]
name = "func"
sdc = ["constraints/spmv_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "spmv_part"
lef = "build/flow/spmv_part/views/spmv_part.lef"
gds = "build/flow/spmv_part/final.gds"
lib = { slow = "build/flow/spmv_part/views/spmv_part_ss.lib", fast = "build/flow/spmv_part/views/spmv_part_ff.lib", typical = "build/flow/spmv_part/views/spmv_part_tt.lib" }

# scan is stitched after placement; the RTL ties the top's own outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are added by the flow after synthesis"

# The address phase must be taken in the first hclk cycle after hresetn rises, so its registers
# use the pin as a synchronous reset; AHB-Lite releases hresetn synchronously to hclk.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.data_phase", "u_regs.phase_error", "u_regs.phase_lanes", "u_regs.phase_listed", "u_regs.phase_word", "u_regs.phase_write"]
modes = ["func"]
reason = "hresetn is released synchronously to hclk by the bus; these address-phase registers take it as a synchronous reset, and the reset and the crossing runs of the testbench cover a transfer in the first cycle after release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "board resets, asserted asynchronously and released through a reset synchronizer of their own domain"

# AHB-Lite inputs that the slave reads by design of the interface, not by omission
[[allow]]
what = "unread_input"
names = ["hburst", "hmastlock", "hprot", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "bursts are taken as single transfers and protection and lock are ignored; IDLE and BUSY differ only in htrans[0] and both are answered alike; no register has a writable bit above 15"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_ack", "u_cdc.config_req", "u_cdc.copy_wanted", "u_cdc.status_ack", "u_cdc.status_req"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, and the core's request for a full copy"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_fabric_reset.stage2"]
reason = "each domain's synchronized reset tells the other side's handshake that its partner is in reset, through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_payload"]
to = ["u_cdc.status_busy", "u_cdc.status_dropped", "u_cdc.status_error", "u_cdc.status_fresh", "u_cdc.status_jobs", "u_cdc.status_ready"]
reason = "status words held stable by the core from its request until the synchronized acknowledge, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_payload"]
to = ["u_cdc.cfg_cols_m1", "u_cdc.cfg_rows_m1", "u_cdc.dropped", "u_cdc.error_bits"]
reason = "configuration and clear bits held stable by the fabric side from its request until the synchronized acknowledge, captured on the synchronized request"
