# Slice views for the top's floorplan and timing, from the placed slice
source flow/libraries.tcl
read_db $::env(LEVEL_DIR)/place.odb

# The view is written from the constraints without their driving cells, which
# it would count into every arc, the clock's too.
set source [open $::env(FLOW_SDC)]
set copy [open $::env(LEVEL_DIR)/place_abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $::env(LEVEL_DIR)/place_abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/place_abstract.lef
source flow/pin_order.tcl
write_pin_order $::env(LEVEL_DIR)/place_pins.txt
write_timing_model -library_name bimini_slice_ss $::env(LEVEL_DIR)/place_model.lib
