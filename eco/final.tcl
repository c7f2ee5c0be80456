# ECO 1, final: fill, supply connections, the database, netlist, DEF and parasitics
source flow/timing.tcl
source flow/corners.tcl
read_db $::env(ECO_DIR)/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# New fillers get names of their own, apart from those of the start database
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -check_only -output_drc $::env(ECO_DIR)/final_drc.rpt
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

write_db $::env(ECO_DIR)/final.odb
write_def $::env(ECO_DIR)/final.def
write_verilog $::env(ECO_DIR)/final.v

# The database and DEF are written first, since extraction drops the
# router's patches. The constraints need the parasitics for the registers'
# mean clock arrival, and the parasitics are read once more after them, for
# the output loads that they set.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_DIR)/final.spef
read_spef $::env(ECO_DIR)/final.spef
functional_mode
read_spef $::env(ECO_DIR)/final.spef
write_sdc $::env(ECO_DIR)/final.sdc
report_stage final route_violations $violations
