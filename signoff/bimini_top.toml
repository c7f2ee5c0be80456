include = ["signoff/bimini_top.limits.toml", "signoff/bimini_top.bumps.toml"]
design = "design.json"

[vars]
slice = "build/bimini_slice"

[files]
synth = "build/bimini_top/synth/bimini_top.v"
def = "build/bimini_top/final.def"
gds = "build/bimini_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bimini_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bimini_top.shift.sdc"]

# Scan ports carry nothing in functional mode; the SDC gives them the hypothesis
# ports' budget, so that nothing from or to them goes untimed.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "bimini_slice"
lef = "$slice/views/bimini_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/bimini_slice_SS.lib", typical = "$slice/views/bimini_slice_TT.lib", fast = "$slice/views/bimini_slice_FF.lib" }
report = "build/signoff/bimini_slice/report.json"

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

# Register port crossings (the Bimini-SDE plan, Clocks, resets and modes)
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released by the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level"]
reason = "request level of the four-phase handshake, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.served"]
reason = "served level of the handshake, back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_write", "u_register_port.access_word", "u_register_port.access_wdata"]
reason = "the access that the front end holds from the request until the served level returns; the core side reads it only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_hold"]
reason = "read data that the core side holds while served is high; the front end loads it only under the synchronized served level"
