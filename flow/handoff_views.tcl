# Timing view of a routed level at one corner, from its final database and the
# sign-off extraction; at the top, the slices are their own views of that
# corner, and the slow corner also gives the top's abstract
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# One corner a session, from the constraints without their driving cells, as
# the slice's layout views are written. scan_en stays free, so that the view
# holds the shift paths as well. A model can't hold a path exception with -to
# or -through and leaves it out, which may make it tighter: the copy leaves
# such exceptions out itself, so that the session says so rather than the
# model. At the top these bound the crossings between reg_clk and clk, which
# no port path takes; the slice has none.
set source [open $::env(FLOW_SDC)]
set copy [open $::env(HANDOFF_WORK)/${name}_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {[string match *set_driving_cell* $line]} {
    continue
  }
  if {[regexp {^\s*set_(false_path|multicycle_path|max_delay|min_delay)\M.*\s-(to|through)\M} $line]} {
    puts "left out of the view's constraints: $line"
    continue
  }
  puts $copy $line
}
close $source
close $copy

# The sign-off extraction, which flat timing reads too; the layout flow's own
# reads about 1% slower
set parasitics $::env(VIEW_PARASITICS)
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_WORK)/${name}_$corner.sdc
read_spef $parasitics
write_timing_model -library_name ${name}_[string tolower $corner] $out/${name}_$corner.lib

if {$corner eq "SS" && $::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
