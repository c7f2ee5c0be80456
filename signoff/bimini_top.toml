include = ["signoff/bimini_top.limits.toml", "signoff/bimini_top.bumps.toml"]
design = "design.json"

[vars]
slice = "build/bimini_slice"
handoff = "build/handoff"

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

# Each input hypothesis carries d0, a and b alone for the slices; cost and descriptor are formed again for every winner
[[allow]]
what = "unread_input"
names = ["hyp_in_data[36]", "hyp_in_data[37]", "hyp_in_data[38]", "hyp_in_data[39]", "hyp_in_data[40]", "hyp_in_data[41]", "hyp_in_data[42]", "hyp_in_data[43]", "hyp_in_data[44]", "hyp_in_data[45]", "hyp_in_data[46]", "hyp_in_data[47]", "hyp_in_data[48]", "hyp_in_data[49]", "hyp_in_data[50]", "hyp_in_data[51]", "hyp_in_data[52]", "hyp_in_data[53]", "hyp_in_data[54]", "hyp_in_data[55]", "hyp_in_data[56]", "hyp_in_data[57]", "hyp_in_data[58]", "hyp_in_data[59]", "hyp_in_data[60]", "hyp_in_data[61]", "hyp_in_data[62]", "hyp_in_data[63]", "hyp_in_data[100]", "hyp_in_data[101]", "hyp_in_data[102]", "hyp_in_data[103]", "hyp_in_data[104]", "hyp_in_data[105]", "hyp_in_data[106]", "hyp_in_data[107]", "hyp_in_data[108]", "hyp_in_data[109]", "hyp_in_data[110]", "hyp_in_data[111]", "hyp_in_data[112]", "hyp_in_data[113]", "hyp_in_data[114]", "hyp_in_data[115]", "hyp_in_data[116]", "hyp_in_data[117]", "hyp_in_data[118]", "hyp_in_data[119]", "hyp_in_data[120]", "hyp_in_data[121]", "hyp_in_data[122]", "hyp_in_data[123]", "hyp_in_data[124]", "hyp_in_data[125]", "hyp_in_data[126]", "hyp_in_data[127]"]
reason = "the slices score every candidate again, so an input hypothesis's cost and descriptor bits are never read"

# The register map (Bimini-SDE interface, Register port)
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "addresses are byte addresses of 32-bit registers, whose low two bits are ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 23, and bits outside the fields ignore writes"

[[allow]]
what = "constant_output"
names = ["reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register has a field above bit 23, and bits outside the fields read as zero"

# Scan chain 0 passes from the clk flops to the reg_clk flops and back, with a lockup latch at each change of clock
[[allow]]
what = "latch"
names = ["scan_lockup_0_0", "scan_lockup_0_1"]
reason = "lockup latches of scan chain 0 at its changes of clock; they hold a bit for half a period in shift and carry nothing in functional mode"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# The slice's views that ship, written from its sign-off extraction
[[macro]]
name = "bimini_slice"
lef = "$handoff/bimini_slice.lef"
gds = "$handoff/bimini_slice.gds"
lib = { slow = "$handoff/bimini_slice_SS.lib", typical = "$handoff/bimini_slice_TT.lib", fast = "$handoff/bimini_slice_FF.lib" }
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
scheme = "other"
from = ["scan_lockup_0_1"]
to = ["u_slice_0.scan_in"]
reason = "scan chain 0 from the reg_clk flops into slice 0; the slice's scan_in reaches only scan-flop SI pins, which scan_en holds deselected in functional mode"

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

# Faults in the interrupt logic of ECO 1 (Bimini-SDE interface, Register port)
[[fault]]
patch = "tests/faults/irq_present_status.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_enable_reset_both.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_enable_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_enable_shadowed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_enable_port_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_enable_read_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_enable_partial_decode.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_refuse_unmasked.patch"
fails = "bench"

# Release 1.0 and 1.1's reg_ack, cleared only at a port reset's third edge (design review, row F1)
[[fault]]
patch = "tests/faults/reg_ack_third_edge.patch"
fails = "bench"

# Candidate order with right and lower swapped, which moves only their tie-break (design review, row S2)
[[fault]]
patch = "tests/faults/candidate_order_swapped.patch"
fails = "bench"
