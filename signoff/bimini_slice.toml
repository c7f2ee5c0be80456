include = "signoff/bimini_slice.limits.toml"
design = "designs/bimini_slice.json"

[files]
synth = "build/bimini_slice/synth/bimini_slice.v"
def = "build/bimini_slice/final.def"
gds = "build/bimini_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bimini_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bimini_slice.shift.sdc"]

# Link budgets, one set for the four instances (see the functional SDC)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Spine drivers and loads, as for the top's ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# Power over the workload's steady state, as the testbench marks it
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
