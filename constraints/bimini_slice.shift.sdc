# bimini_slice, scan shift mode (ps, fF)

# Core clock at the tester's rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# scan_en high: shift
set_case_analysis 1 [get_ports scan_en]
# rst_n held inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]

# Spine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Tester budgets
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$spine -max 4000 $inputs
set_input_delay {*}$spine -min 0 $inputs
set_output_delay {*}$spine -max 4000 $outputs
set_output_delay {*}$spine -min 0 $outputs

# The link outputs keep the promise of the functional mode: no change sooner
# than 50 ps after the mean clock arrival, which the spine's hold padding
# counts on in both modes
set_output_delay {*}$spine -min -50 [get_ports {feed_credit hin_credit hout_data hout_valid ctl_busy}]

# The last slice's scan_out meets the tester's 4 ns at the top's port after
# the spine's gate and wire (about 250 ps in flat timing, run r05)
set_output_delay {*}$spine -max 4500 [get_ports scan_out]
