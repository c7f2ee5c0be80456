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
# set. Each link starts or ends at a spine register near the south end of the
# spine, so the spine's share grows with the distance to the slice. Each budget
# is the spine's worst share of the link in flat timing of the routed top at
# SS (run r05), over the four instances, plus 25 ps, rounded up to 25 ps. The
# minimum is 0 throughout, since every hold margin was positive there.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

# Reset, configuration and control
set_input_delay {*}$spine -max 325 [get_ports rst_n]
set_input_delay {*}$spine -min 0 [get_ports rst_n]
set_input_delay {*}$spine -max 575 [get_ports cfg_*]
set_input_delay {*}$spine -min 0 [get_ports cfg_*]
set_input_delay {*}$spine -max 400 [get_ports ctl_start]
set_input_delay {*}$spine -min 0 [get_ports ctl_start]
set_output_delay {*}$spine -max 450 [get_ports ctl_busy]
set_output_delay {*}$spine -min 0 [get_ports ctl_busy]

# Feature feed
set_input_delay {*}$spine -max 375 [get_ports feed_data]
set_input_delay {*}$spine -min 0 [get_ports feed_data]
set_input_delay {*}$spine -max 350 [get_ports feed_valid]
set_input_delay {*}$spine -min 0 [get_ports feed_valid]
set_output_delay {*}$spine -max 350 [get_ports feed_credit]
set_output_delay {*}$spine -min 0 [get_ports feed_credit]

# Hypothesis input link
set_input_delay {*}$spine -max 500 [get_ports hin_data]
set_input_delay {*}$spine -min 0 [get_ports hin_data]
set_input_delay {*}$spine -max 300 [get_ports hin_valid]
set_input_delay {*}$spine -min 0 [get_ports hin_valid]
set_output_delay {*}$spine -max 375 [get_ports hin_credit]
set_output_delay {*}$spine -min 0 [get_ports hin_credit]

# Hypothesis output link
set_output_delay {*}$spine -max 425 [get_ports hout_data]
set_output_delay {*}$spine -min 0 [get_ports hout_data]
set_output_delay {*}$spine -max 400 [get_ports hout_valid]
set_output_delay {*}$spine -min 0 [get_ports hout_valid]
set_input_delay {*}$spine -max 325 [get_ports hout_credit]
set_input_delay {*}$spine -min 0 [get_ports hout_credit]

# Scan ports carry nothing in functional mode; they keep the first estimate
set_input_delay {*}$spine -max 300 [get_ports {scan_en scan_in}]
set_input_delay {*}$spine -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$spine -max 300 [get_ports scan_out]
set_output_delay {*}$spine -min 0 [get_ports scan_out]
