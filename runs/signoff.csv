name,figure,value
bimini_slice,bench_tile_cycles,24
bimini_slice,bench_workload_end_ns,5268.89
bimini_slice,bench_workload_start_ns,3269.69
bimini_slice,cell_area_um2,4842.15
bimini_slice,core_area_um2,23718.7
bimini_slice,die_area_um2,24086.9
bimini_slice,excepted_endpoints,0
bimini_slice,exceptions,3
bimini_slice,hold_slack_ns,0.012406
bimini_slice,period_ns,0.833
bimini_slice,power_mw,69.2679
bimini_slice,setup_slack_ns,0.069147
bimini_slice,synth_cells,21279
bimini_slice,timed_endpoints,33495
bimini_slice,wire_length_um,269244
bimini_top,bench_tile_cycles,24
bimini_top,bench_workload_end_ns,5268.89
bimini_top,bench_workload_start_ns,3269.69
bimini_top,cell_area_um2,3027.03
bimini_top,core_area_um2,23198.1
bimini_top,die_area_um2,123844
bimini_top,excepted_endpoints,500
bimini_top,exceptions,9
bimini_top,hold_slack_ns,0.000484
bimini_top,max_delays_ns,0.833
bimini_top,period_ns,0.833
bimini_top,power_mw,289.975
bimini_top,setup_slack_ns,0.026178
bimini_top,synth_cells,12168
bimini_top,timed_endpoints,19948
bimini_top,wire_length_um,275316
