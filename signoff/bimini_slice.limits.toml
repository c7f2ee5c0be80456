kind = "block"
kit = "asap7"
cells = 54000

# Speed grade 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Full activity at 1.2 GHz
[power.macro_mw]
fakeram_256x64 = 2.83
fakeram7_64x256 = 3.96
fakeram7_128x64 = 1.70

# Outline at 56% utilization: the area that the cost bound allows
[[goal]]
figure = "die_area_um2"
max = 24650
