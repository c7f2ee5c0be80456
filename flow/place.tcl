# Timing-driven global placement, repair and detailed placement
source flow/libraries.tcl
read_db $::env(LEVEL_DIR)/place_stitch.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A repair limit for the flow alone: scan_en reaches every scan flop and
# clock gate, and gets its buffer tree from this.
set_max_fanout $::env(MAX_FANOUT) [current_design]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Every input meets a buffer first, as sign-off asks of each port that
# switches; the repairs keep these buffers.
buffer_ports -inputs
estimate_parasitics -placement
repair_design
global_connect
write_db $::env(LEVEL_DIR)/place_global.odb
write_def $::env(LEVEL_DIR)/place_global.def

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
write_db $::env(LEVEL_DIR)/place.odb
write_def $::env(LEVEL_DIR)/place.def
write_verilog $::env(LEVEL_DIR)/place.v

# Reports in functional mode as sign-off reads it, with scan_en held low
unset ::env(SCAN_EN_FREE)
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set report [open $::env(LEVEL_DIR)/place_timing.rpt w]
puts $report "worst slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $report ""
puts $report [format "%8s  %-60s %s" slack startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%8s  %-60s %s" [sta::format_time [$path_end slack] 1] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $::env(LEVEL_DIR)/place_paths.rpt

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts "cells $cells, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
report_design_area

# Congestion by a trial global route, which is not saved
global_route -verbose -allow_congestion \
  -congestion_report_file $::env(LEVEL_DIR)/place_congestion.rpt
