# bimini_slice, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 833 [get_ports clk]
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

# Link budgets, one set for the four instances, derived from the top's
# floorplan (Bimini-SDE plan, slice port budgets). Each link is registered at
# both ends, and the spine's link registers stand in regions beside the pin
# group they serve. A register that serves one slice lies within 65 um of its
# pin, one that serves all four (reset, start) within 170 um; the shared
# configuration comes from a copy a slice but keeps the shared budget. The
# spine's share is the clock offset between the spine and the slice (30 ps),
# the register's own delay (70 ps) and 1 ps a um of wire at SS, plus 60 ps,
# rounded to the nearest 25 ps: 225 ps for a link of one slice and 325 ps for
# a shared one.
#
# A slice output also carries the hold padding that the spine's sampling
# register needs at FF. The slice promises that an output changes no sooner
# than 50 ps after its mean clock arrival (the negative minimum below), and
# its own hold check holds it to that, so the spine pads 50 ps less at FF.
# The padding is measured on the top: 281 ps at SS with no promise (run r12),
# about 2 ps at SS for each ps of promise at FF. The share is 30 + 25 (setup)
# + 65 + the padding, which leaves the 350 ps budget some 45 ps to spare.
# Inputs keep a minimum of 0.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

# Reset, configuration and control; the first four configuration fields are
# each slice's own
set own_configuration [get_ports {cfg_first_row cfg_rows cfg_top_edge cfg_bottom_edge}]
set shared_configuration [get_ports {cfg_width cfg_dmin cfg_dmax cfg_dstep cfg_init}]
set_input_delay {*}$spine -max 325 [get_ports rst_n]
set_input_delay {*}$spine -min 0 [get_ports rst_n]
set_input_delay {*}$spine -max 225 $own_configuration
set_input_delay {*}$spine -min 0 $own_configuration
set_input_delay {*}$spine -max 325 $shared_configuration
set_input_delay {*}$spine -min 0 $shared_configuration
set_input_delay {*}$spine -max 325 [get_ports ctl_start]
set_input_delay {*}$spine -min 0 [get_ports ctl_start]
set_output_delay {*}$spine -max 350 [get_ports ctl_busy]
set_output_delay {*}$spine -min -50 [get_ports ctl_busy]

# Feature feed
set_input_delay {*}$spine -max 225 [get_ports {feed_data feed_valid}]
set_input_delay {*}$spine -min 0 [get_ports {feed_data feed_valid}]
set_output_delay {*}$spine -max 350 [get_ports feed_credit]
set_output_delay {*}$spine -min -50 [get_ports feed_credit]

# Hypothesis input link
set_input_delay {*}$spine -max 225 [get_ports {hin_data hin_valid}]
set_input_delay {*}$spine -min 0 [get_ports {hin_data hin_valid}]
set_output_delay {*}$spine -max 350 [get_ports hin_credit]
set_output_delay {*}$spine -min -50 [get_ports hin_credit]

# Hypothesis output link
set_output_delay {*}$spine -max 350 [get_ports {hout_data hout_valid}]
set_output_delay {*}$spine -min -50 [get_ports {hout_data hout_valid}]
set_input_delay {*}$spine -max 225 [get_ports hout_credit]
set_input_delay {*}$spine -min 0 [get_ports hout_credit]

# Scan ports carry nothing in functional mode; they keep the first estimate
set_input_delay {*}$spine -max 300 [get_ports {scan_en scan_in}]
set_input_delay {*}$spine -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$spine -max 300 [get_ports scan_out]
set_output_delay {*}$spine -min 0 [get_ports scan_out]
