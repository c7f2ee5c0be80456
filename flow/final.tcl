# Fill, supply connections, the final database and its parasitics
source flow/timing.tcl
source flow/corners.tcl
read_db $::env(LEVEL_DIR)/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# The level's timing ECO, where its settings name one
if {[info exists ::env(TIMING_ECO)]} {
  source $::env(TIMING_ECO)
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -check_only -output_drc $::env(LEVEL_DIR)/final_drc.rpt
set violations [drt::detailed_route_num_drvs]

# Every row is filled: the cells standing in the rows at each height cover
# exactly the rows' width there.
set block [ord::get_db_block]
set row_width [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_width [$box yMin] [$box dx]
}
set filled [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict incr filled [$box yMin] [$box dx]
}
set gaps 0
dict for {y width} $row_width {
  if {![dict exists $filled $y] || [dict get $filled $y] != $width} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "$gaps row heights are not filled"
}

write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog $::env(LEVEL_DIR)/final.v

# The database and DEF are written first, since extraction drops the
# router's patches. The constraints need the parasitics for the registers'
# mean clock arrival, and the parasitics are read once more after them, for
# the output loads that they set.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/final.spef
read_spef $::env(LEVEL_DIR)/final.spef
functional_mode
read_spef $::env(LEVEL_DIR)/final.spef
write_sdc $::env(LEVEL_DIR)/final.sdc
report_stage final route_violations $violations
