# bimini_top, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable is low in functional mode. The layout flow sets SCAN_EN_FREE, so that
# the shift paths get hold repair there too.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # scan_en low: functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# SoC drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]

# Feature stream
set feature_in [get_ports {feat_valid feat_data}]
set_input_delay {*}$core -max 470 $feature_in
set_input_delay {*}$core -min 0 $feature_in
set_output_delay {*}$core -max 470 [get_ports feat_ready]
set_output_delay {*}$core -min 0 [get_ports feat_ready]

# Hypothesis streams and interrupt
set hypothesis_in [get_ports {hyp_in_valid hyp_in_data hyp_out_ready}]
set hypothesis_out [get_ports {hyp_in_ready hyp_out_valid hyp_out_data irq}]
set_input_delay {*}$core -max 425 $hypothesis_in
set_input_delay {*}$core -min 0 $hypothesis_in
set_output_delay {*}$core -max 425 $hypothesis_out
set_output_delay {*}$core -min 0 $hypothesis_out

# Scan ports carry nothing in functional mode. They take the hypothesis budget,
# so that no path from or to them is left untimed.
set scan_in [get_ports scan_in]
set scan_out [get_ports scan_out]
set_input_delay {*}$core -max 425 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 425 $scan_out
set_output_delay {*}$core -min 0 $scan_out

# Register port
set register_in [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_out [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$port -max 1600 $register_in
set_input_delay {*}$port -min 0 $register_in
set_output_delay {*}$port -max 1600 $register_out
set_output_delay {*}$port -min 0 $register_out

# Crossings between reg_clk and clk. The clocks are asynchronous, so hold between
# them means nothing; each crossing's setup is bounded by one core period, which
# the four-phase handshake allows for. Clock groups would drop the bound.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets are asserted asynchronously and reach only their synchronizers. Their
# release is bounded by one core period; no hold check applies to a pin without
# a clock.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
