name,figure,value
bimini_slice,bench_tile_cycles,24
bimini_slice,bench_workload_end_ns,5469.65
bimini_slice,bench_workload_start_ns,3470.45
bimini_slice,cell_area_um2,4842.15
bimini_slice,core_area_um2,23718.7
bimini_slice,die_area_um2,24086.9
bimini_slice,excepted_endpoints,0
bimini_slice,exceptions,3
bimini_slice,hold_slack_ns,0.012406
bimini_slice,period_ns,0.833
bimini_slice,power_mw,69.1138
bimini_slice,setup_slack_ns,0.069147
bimini_slice,synth_cells,21279
bimini_slice,timed_endpoints,33495
bimini_slice,wire_length_um,269244
bimini_top,bench_tile_cycles,24
bimini_top,bench_workload_end_ns,5469.65
bimini_top,bench_workload_start_ns,3470.45
bimini_top,cell_area_um2,2811.07
bimini_top,core_area_um2,23198.1
bimini_top,die_area_um2,123844
bimini_top,excepted_endpoints,574
bimini_top,exceptions,13
bimini_top,hold_slack_ns,0.009404
bimini_top,max_delays_ns,0.833
bimini_top,period_ns,0.833
bimini_top,power_mw,288.7
bimini_top,setup_slack_ns,0.02495
bimini_top,synth_cells,10800
bimini_top,timed_endpoints,18924
bimini_top,wire_length_um,270443
