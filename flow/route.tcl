# Detailed route of a global route whose timing is nearly met
source flow/timing.tcl
source flow/corners.tcl
read_db $::env(LEVEL_DIR)/groute.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_thread_count $::env(NUM_CORES)
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed route starts only where global route nearly meets timing at both
# corners. A larger miss is mended in the tree or the placement, where a
# change does not cost a new route. Hold counts with scan_en free, since the
# shift paths hold at any rate; setup counts in functional mode, as the shift
# paths run at the tester's rate.
proc check_floor {side floor} {
  foreach scene [get_scenes] {
    set worst [sta::format_time [sta::worst_slack_scene $scene $side] 3]
    if {$worst < $floor} {
      error "[$scene name] corner, $side: worst slack $worst ps at global route, under $floor ps"
    }
  }
}
estimate_parasitics -global_routing
check_floor min $::env(ROUTE_HOLD_FLOOR)
functional_mode
estimate_parasitics -global_routing
check_floor max $::env(ROUTE_SETUP_FLOOR)

detailed_route -output_drc $::env(LEVEL_DIR)/route_drc.rpt -verbose 1

# The last repair, of hold and limits on the extracted routes. The earlier
# repairs gave the paths at the ports their margin for flat timing; this one
# holds every path to the margin for what sign-off reads apart from the
# extraction here, HOLD_MARGIN_INSIDE, since the global route's estimates
# read up to 14 ps more hold slack than sign-off inside a level (run r17).
# Hold first, where the kit's hold buffers are free, then setup to the
# level's margin and the limits.
read_constraints
set routed_repair [list -skip_antennas -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(LEVEL_DIR)/route_drc.rpt]]
unset_dont_use $::env(HOLD_CELLS)
repair_routed_timing -hold_margin $::env(HOLD_MARGIN_INSIDE) -skip_design {*}$routed_repair
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -skip_hold -setup_margin $::env(SETUP_MARGIN) {*}$routed_repair
set violations [drt::detailed_route_num_drvs]
write_db $::env(LEVEL_DIR)/route.odb
write_def $::env(LEVEL_DIR)/route.def

functional_mode
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage route route_violations $violations
