# ECO 1, route: the touched nets by incremental global route, timing repair on them, then detailed route
source flow/timing.tcl
source flow/corners.tcl
read_db $::env(ECO_DIR)/place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_thread_count $::env(NUM_CORES)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_max_fanout $::env(MAX_FANOUT) [current_design]
source eco/common.tcl
set block [ord::get_db_block]

# Wires of the touched nets go; their routes are made anew
proc destroy_wires {names} {
  global block
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set file [open $::env(ECO_DIR)/place_touched.txt]
set touched [split [string trim [read $file]] \n]
close $file

set congestion $::env(ECO_DIR)/route_congestion.rpt
file delete $congestion
global_route -start_incremental
puts "ECO: wires of [destroy_wires $touched] touched nets destroyed"
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global route left overflow: $congestion"
}

# Repair of the touched paths. The margins lie below the least slack of the
# paths that the ECO leaves alone, so that only its own paths are repaired;
# hold counts with scan_en free, setup in functional mode, as in the layout.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]
set file [open $::env(ECO_DIR)/place_cells.txt]
set free [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set free $name 1
}
close $file
foreach name $touched {
  dict set free $name 1
}
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {![dict exists $free [$object getName]] && ![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
functional_mode
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
foreach object $held {
  $object setDoNotTouch 0
}
set moving [dict create]
set targets {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set moving $name 1
    lappend targets [center $inst]
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    dict set moving $name 1
    lappend targets [center $inst]
    incr resized
  }
}
set cleared [clear_fillers $block $targets $::env(ECO_FILL_MARGIN)]
place_only $block $moving
set repaired [touched_nets $pins_before [net_pins $block]]
puts "ECO: repair added [expr {[dict size $moving] - $resized}] cells, resized $resized, cleared $cleared fillers, touched [llength $repaired] nets"
destroy_wires $repaired
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global route left overflow: $congestion"
}
check_placement
set report [open $::env(ECO_DIR)/route_cells.txt w]
puts $report [join [lsort [dict keys $moving]] \n]
close $report
set report [open $::env(ECO_DIR)/route_touched.txt w]
puts $report [join [lsort -unique [concat $touched $repaired]] \n]
close $report

detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
global_connect
write_db $::env(ECO_DIR)/route.odb
write_def $::env(ECO_DIR)/route.def

functional_mode
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage eco_route route_violations $violations repair_cells [expr {[dict size $moving] - $resized}] repair_resized $resized
