# spmv_part sign-off configuration
include = "signoff/spmv_part.limits.toml"
design = "designs/spmv_part.json"

[files]
synth = "build/flow/spmv_part/synth/netlist.v"
def = "build/flow/spmv_part/route.def"
gds = "build/flow/spmv_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmv_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_part/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# partition boundary: each side of a register-to-register path takes at most 35% of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan is stitched after placement; the RTL ties the outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's synchronized core reset, asserted asynchronously and released again through the partition's own synchronizer"
