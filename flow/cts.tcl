# Timing repair at both corners against the built tree, on the chains that
# follow it
source flow/timing.tcl
source flow/corners.tcl
read_db $::env(LEVEL_DIR)/scan_order.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]

# Port budgets count from the registers' mean clock arrival once the tree
# is built, which needs the parasitics; the loads that the constraints set
# need them again.
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement
global_connect
write_db $::env(LEVEL_DIR)/cts.odb
write_def $::env(LEVEL_DIR)/cts.def

functional_mode
estimate_parasitics -placement
file delete $::env(LEVEL_DIR)/cts_clock.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $::env(LEVEL_DIR)/cts_clock.rpt
}

# Clock arrivals at the macros (early and late) beside the registers' mean.
# A hardened block's own tree comes on top of its pin's arrival.
set report [open $::env(LEVEL_DIR)/cts_clock.rpt a]
foreach corner {slow fast} {
  puts $report [format "mean register arrival of clk at the %s corner: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set line [format "%-48s" [$inst getName]]
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 1 \
      [get_pins [$inst getName]/$::env(MEMORY_CLOCK_PIN)]]
    if {![regexp {\(clk \^\) r (\S+)} $text -> arrival]} {
      error "no clock arrival at [$inst getName]"
    }
    append line " $corner $arrival"
  }
  puts $report $line
}
close $report
report_stage cts
