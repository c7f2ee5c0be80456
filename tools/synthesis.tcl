# Synthesis of one level at SS: the slice, or the top around its hardened slices

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Cells, then the SRAMs
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names and stored polarity, so that the equivalence proofs
# and sign-off's register-by-register check can pair them with the RTL's.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A hardened slice stays an instance of the top; its RTL only gives the ports.
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESETS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also one whose enable is constant
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# Cell count and SLVT share of the kit's cells (macros and hardened blocks aside)
set kit_cells 0
set slvt_cells 0
set registers 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr kit_cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_cells
  }
  if {[string match {*DFF*} $master] || [string match {*SDF*} $master]} {
    incr registers
  }
}
set slvt_pct [expr {$kit_cells > 0 ? 100.0 * $slvt_cells / $kit_cells : 0.0}]
set figures [open $out/figures.txt w]
puts $figures "cells $kit_cells"
puts $figures "registers $registers"
puts $figures "slvt_cells $slvt_cells"
puts $figures [format "slvt_pct %.1f" $slvt_pct]
close $figures

# The specification's SLVT limit: at most 25% of the cells of each level
if {$slvt_pct > 25.0} {
  puts stderr [format "ERROR: %s: %.1f%% of %d cells are SLVT, over the specification's 25%%" $top $slvt_pct $kit_cells]
  exit 1
}
