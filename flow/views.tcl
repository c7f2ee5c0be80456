# Timing view of the routed slice at one corner; at the slow corner also its
# abstract and pin order
set corner $::env(VIEW_CORNER)
set libraries [dict get {SS LIB_FILES FF FAST_LIB_FILES TT TYPICAL_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set views $::env(LEVEL_DIR)/views
file mkdir $views

# One corner a session: with several loaded, every view would get the slow
# clock to output. The constraints lose their driving cells, which the view
# would count into every arc, the clock's too. scan_en stays free, so that
# the view holds the shift paths as well.
set source [open $::env(FLOW_SDC)]
set copy [open $views/$::env(DESIGN_NAME)_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy

read_spef $::env(LEVEL_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $views/$::env(DESIGN_NAME)_$corner.sdc
read_spef $::env(LEVEL_DIR)/final.spef
# Mean clock arrival at the slice's registers, for the top's budget model
set arrival [open $views/$::env(DESIGN_NAME)_$corner.arrival w]
puts $arrival "mean_clock_arrival_ps [format %.2f [mean_clock_arrival clk]]"
close $arrival
write_timing_model -library_name $::env(DESIGN_NAME)_[string tolower $corner] \
  $views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  source flow/pin_order.tcl
  write_pin_order $views/$::env(DESIGN_NAME)_pins.txt
}
