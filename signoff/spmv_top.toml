# spmv_top sign-off configuration
include = "signoff/spmv_top.limits.toml"
design = "designs/spmv_top.json"
patience = 4

[files]
synth = "build/flow/spmv_top/synth/netlist.v"
def = "build/flow/spmv_top/place.def"
gds = "build/flow/spmv_top/final.gds"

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "board resets, asserted asynchronously and released through a reset synchronizer of their own domain"
