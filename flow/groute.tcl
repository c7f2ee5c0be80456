# Global route, timing repair on the routed wires and the antenna check
source flow/timing.tcl
source flow/corners.tcl
read_db $::env(LEVEL_DIR)/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_thread_count $::env(NUM_CORES)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_max_fanout $::env(MAX_FANOUT) [current_design]

# Without -allow_congestion the route stops with an error where overflow is
# left, and the report file shows where.
set congestion $::env(LEVEL_DIR)/groute_congestion.rpt
file delete $congestion
global_route -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
# The kit's hold buffers drive weakly, and routed wires come out longer than
# these estimates: their nets keep a share of the slew limit in hand, and the
# cells sized up for it are repaired for hold once more.
repair_design -slew_margin $::env(HOLD_SLEW_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global route left overflow: $congestion"
}

# A violation here could not be repaired, since the library has no diode,
# and stops the stage. Where the technology states no antenna rule at all,
# as the kit's does, there is nothing to check, and the figures say so.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
set antenna_violations "no_rules"
if {$antenna_rules > 0} {
  set antenna_violations [check_antennas -report_file $::env(LEVEL_DIR)/groute_antenna.rpt]
  if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations, and the library has no diode"
  }
}

global_connect
write_db $::env(LEVEL_DIR)/groute.odb
write_def $::env(LEVEL_DIR)/groute.def
write_guides $::env(LEVEL_DIR)/groute.guide

functional_mode
estimate_parasitics -global_routing
report_stage groute overflow 0 antenna_violations $antenna_violations
