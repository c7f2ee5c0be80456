# Close-up of the ECO's cells on the routed top, with the nets that it touched highlighted
# An error would leave the offscreen window waiting, so every error ends the run.
if {[catch {
  source flow/read_lef.tcl
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  set file [open $::env(PICTURE_CELLS)]
  set names [split [string trim [read $file]] \n]
  close $file
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name in $::env(PICTURE_DEF)"
    }
    gui::select Inst [string map {\\ {} \[ {\[} \] {\]}} $name]
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    {ord::dbu_to_microns $value}]
  save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
} message]} {
  puts stderr $message
  exit 1
}
exit
