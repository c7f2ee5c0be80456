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

# Link budgets from the top's floorplan, one set for the four instances (see the
# functional SDC). Outputs promise to change no sooner than 50 ps after the
# mean clock arrival, a negative minimum.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.325]

[[timing.port]]
name = ["cfg_first_row", "cfg_rows", "cfg_top_edge", "cfg_bottom_edge"]
modes = ["func"]
input_ns = [0.0, 0.225]

[[timing.port]]
name = ["cfg_width", "cfg_dmin", "cfg_dmax", "cfg_dstep", "cfg_init"]
modes = ["func"]
input_ns = [0.0, 0.325]

[[timing.port]]
name = ["ctl_start"]
modes = ["func"]
input_ns = [0.0, 0.325]

[[timing.port]]
name = ["ctl_busy"]
modes = ["func"]
output_ns = [-0.050, 0.350]

[[timing.port]]
name = ["feed_data", "feed_valid"]
modes = ["func"]
input_ns = [0.0, 0.225]

[[timing.port]]
name = ["feed_credit"]
modes = ["func"]
output_ns = [-0.050, 0.350]

[[timing.port]]
name = ["hin_data", "hin_valid"]
modes = ["func"]
input_ns = [0.0, 0.225]

[[timing.port]]
name = ["hin_credit"]
modes = ["func"]
output_ns = [-0.050, 0.350]

[[timing.port]]
name = ["hout_data", "hout_valid"]
modes = ["func"]
output_ns = [-0.050, 0.350]

[[timing.port]]
name = ["hout_credit"]
modes = ["func"]
input_ns = [0.0, 0.225]

# Scan ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.5]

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

# Entries carry d0, a and b alone; cost and descriptor are formed again for every winner
[[allow]]
what = "unread_input"
names = ["hin_data[36]", "hin_data[37]", "hin_data[38]", "hin_data[39]", "hin_data[40]", "hin_data[41]", "hin_data[42]", "hin_data[43]", "hin_data[44]", "hin_data[45]", "hin_data[46]", "hin_data[47]", "hin_data[48]", "hin_data[49]", "hin_data[50]", "hin_data[51]", "hin_data[52]", "hin_data[53]", "hin_data[54]", "hin_data[55]", "hin_data[56]", "hin_data[57]", "hin_data[58]", "hin_data[59]", "hin_data[60]", "hin_data[61]", "hin_data[62]", "hin_data[63]"]
reason = "the slice scores every candidate again, so an input's cost and descriptor bits are never read"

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

# Power-only faults in the SRAM clock gates and the bank reads, which the
# RTL's assertions catch (Bimini-SDE plan, Power recovery)
[[fault]]
patch = "tests/faults/sram_gate_enable_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_span_all.patch"
fails = "bench"

# The same bank fault against the bench's own bound checkers (make power-checks)
[[fault]]
name = "bank_span_all_power_checks"
patch = "tests/faults/bank_span_all.patch"
command = "make -f tests/power/power_checks.mk power-checks"
says = "POWER-CHECK read enables banks"
