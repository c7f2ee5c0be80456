# bimini_top, scan shift mode (ps, fF)

# Core and register port clocks, both from one tester clock, in phase. Chain 0
# passes between them through lockup latches, so they are timed as one clock.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name reg_clk -period 10000 -waveform {0 5000} [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en high: shift
set_case_analysis 1 [get_ports scan_en]
# Both resets held inactive while the chains shift
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# SoC drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Tester budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]
set register_in [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_out [get_ports {reg_ack reg_rdata}]
set core_in [get_ports {feat_valid feat_data hyp_in_valid hyp_in_data hyp_out_ready scan_in}]
set core_out [get_ports {feat_ready hyp_in_ready hyp_out_valid hyp_out_data irq scan_out}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$port -max 4000 $register_in
set_input_delay {*}$port -min 0 $register_in
set_output_delay {*}$port -max 4000 $register_out
set_output_delay {*}$port -min 0 $register_out
