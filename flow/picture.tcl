# Picture of a level from its DEF
# An error would leave the offscreen window waiting, so every error ends the run.
if {[catch {
  source flow/read_lef.tcl
  read_def $::env(PICTURE_DEF)
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  # Without -area the offscreen view has no size and no image is written.
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
} message]} {
  puts stderr $message
  exit 1
}
exit
