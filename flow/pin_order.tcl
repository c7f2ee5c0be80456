# Pin order of the slice's edge: each signal pin, its layer and place, south to north
proc write_pin_order {path} {
  set block [ord::get_db_block]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set file [open $path w]
  puts $file "# Written by the layout flow from [$block getName]: pin, layer, x0 y0 x1 y1 (um), south to north"
  foreach pin [lsort -real -index 3 [lsort -index 0 $pins]] {
    puts $file [format "%-24s %s %9.3f %9.3f %9.3f %9.3f" {*}$pin]
  }
  close $file
}
