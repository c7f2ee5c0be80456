# bimini_slice, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# Scan enable is low in functional mode. The layout flow sets SCAN_EN_FREE, so that
# the shift paths get hold repair there too.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # scan_en low: functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# Spine drivers and loads. Timing views are written from a copy without the
# driving cell, which would count into every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Link budgets, one set for the four instances, which the far (north) slices
# set. Each link starts or ends at a spine register beside the slice's pin
# edge. The spine's share covers that register's clock to output (about 60 ps
# at SS), up to 100 um of buffered wire to the farthest pin of the 190 um edge
# (about 100 ps) and the skew between the spine's tap at the end of the trunk
# and the slice's own tree (about 50 ps), with the rest as margin: 300 ps each
# way. The slice keeps 943 - 30 - 300 = 613 ps between a pin and its register.
# All are estimates, to be revised from the placed top.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$spine -max 300 $inputs
set_input_delay {*}$spine -min 0 $inputs
set_output_delay {*}$spine -max 300 $outputs
set_output_delay {*}$spine -min 0 $outputs
