# Slice floorplan: outline, macros and port pins placed from the data flow
source flow/read_lef.tcl
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC)
set_thread_count $::env(NUM_CORES)

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y0 [expr {[$die yMin] / double($units)}]
set die_x1 [expr {[$die xMax] / double($units)}]
set die_y1 [expr {[$die yMax] / double($units)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

# Macro origins in y stay on the M4 tracks, so that every memory pin has one.
proc track_up {y} {
  expr {ceil($y / 0.048 - 1e-6) * 0.048}
}
proc track_down {y} {
  expr {floor($y / 0.048 + 1e-6) * 0.048}
}

# Macros of one master, in the order of the index in their names
proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    set index 0
    if {$count > 1 && ![regexp {(\d+)\D*$} [regsub {u_macro$} $name ""] -> index]} {
      error "no index in the name of $name"
    }
    lappend found [list [scan $index %d] $inst]
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] != $count} {
    error "$master_name: [llength $found] instances, $count planned"
  }
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $found $i 0] != $i} {
      error "$master_name: indices [lmap f $found {lindex $f 0}]"
    }
  }
  return [lmap f $found {lindex $f 1}]
}

# Every fakeram has its pins on M4 along the master's left edge. The pin face
# goes on a 0.432 um grid (12 M3 and 9 M5 tracks), so that vertical tracks of
# both layers cross each pin.
set face_grid 0.432
proc face_up {x} {
  expr {ceil($x / $::face_grid - 1e-6) * $::face_grid}
}
proc face_down {x} {
  expr {floor($x / $::face_grid + 1e-6) * $::face_grid}
}

proc place_ram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc master_size {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
}

set banks [macros_of fakeram_256x64 8]
set left_ram [lindex [macros_of fakeram7_64x256 1] 0]
set hypothesis_rams [macros_of fakeram7_128x64 3]
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size $left_ram] left_width left_height
lassign [master_size [lindex $hypothesis_rams 0]] hypothesis_width hypothesis_height

# Bank stack centred in y, on the common grid of rows and M4 tracks (2.16 um).
# Stacked memories keep a gap of whole M4 tracks between them: the lowest and
# highest pins lie within 0.05 um of the outline, and a wire leaving such a pin
# breaks the spacing to the neighbour's obstruction where two of them abut.
set stack_pitch [expr {$bank_height + $::env(MACRO_STACK_GAP)}]
set stack_y [expr {floor(($die_y1 + $die_y0 - 4 * $bank_height - 3 * $::env(MACRO_STACK_GAP)) / 2 / 2.16) * 2.16}]

# Banks 0 to 3 at the far edge, mirrored so that their pins face east
set west_face [expr {[face_up [expr {$core_x0 + $bank_width - 0.024}]] + 0.024}]
set west_x [expr {$west_face - $bank_width}]
for {set i 0} {$i < 4} {incr i} {
  place_ram [lindex $banks $i] $west_x [expr {$stack_y + $i * $stack_pitch}] MY
}

# Banks 4 to 7 across the read channel, pins facing west into it
set east_x [face_up [expr {$west_face + $::env(READ_CHANNEL)}]]
for {set i 4} {$i < 8} {incr i} {
  place_ram [lindex $banks $i] $east_x [expr {$stack_y + ($i - 4) * $stack_pitch}] R0
}
set bank_column_end [expr {$east_x + $bank_width}]

# Left-tile memory on the south edge and the upper hypothesis memory on the
# north edge, pins facing east into the logic. A corridor between them and
# the bank column joins the bands above and below the bank stack to the logic.
set column_gap [expr {$bank_column_end + $::env(CORRIDOR)}]
set left_face [expr {[face_up [expr {$column_gap + $left_width - 0.024}]] + 0.024}]
set south_y [track_up $core_y0]
place_ram $left_ram [expr {$left_face - $left_width}] $south_y MY
set north_y [track_down [expr {$core_y1 - $hypothesis_height}]]
set hypothesis_face [expr {[face_up [expr {$column_gap + $hypothesis_width - 0.024}]] + 0.024}]
place_ram [lindex $hypothesis_rams 0] [expr {$hypothesis_face - $hypothesis_width}] $north_y MY

# The other two hypothesis memories stacked in the north-east corner, pins
# facing west across the hypothesis-row logic
set corner_x [face_down [expr {$core_x1 - $hypothesis_width}]]
place_ram [lindex $hypothesis_rams 1] $corner_x $north_y R0
place_ram [lindex $hypothesis_rams 2] $corner_x [expr {$north_y - $hypothesis_height - $::env(MACRO_STACK_GAP)}] R0

# Pin faces and their channels
proc pin_face {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$inst getOrient] in {MY R180}} {
    return [expr {[$box xMax] / double($units)}]
  }
  return [expr {[$box xMin] / double($units)}]
}
set channels [list \
  "read channel" [expr {[pin_face [lindex $banks 4]] - [pin_face [lindex $banks 0]]}] \
  "south channel" [expr {$core_x1 - [pin_face $left_ram]}] \
  "north channel" [expr {[pin_face [lindex $hypothesis_rams 1]] - [pin_face [lindex $hypothesis_rams 0]]}]]
foreach {name width} $channels {
  puts [format "%-14s %7.3f um" $name $width]
  if {$width < $::env(MACRO_PIN_CHANNEL)} {
    error "$name is under $::env(MACRO_PIN_CHANNEL) um"
  }
}

# Port pins on the east edge, south to north by function, with the clock and
# reset at mid-height where the spine's clock tap stands. Pins alternate
# between M4 and M6; each is moved onto the nearest track of its layer.
set groups {feed hin hout cfg ctl scan}
set middle_after hin
set members [dict create]
foreach group [concat $groups center] {
  dict set members $group {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  set prefix [lindex [split $base _] 0]
  if {$name in {clk rst_n}} {
    dict lappend members center [list $base $bit $name]
  } elseif {$prefix in $groups} {
    dict lappend members $prefix [list $base $bit $name]
  } else {
    error "port $name belongs to no pin group"
  }
}

set sequence {}
foreach group $groups {
  set ordered [lsort -integer -index 1 [dict get $members $group]]
  set ordered [lsort -index 0 $ordered]
  lappend sequence {*}[lmap m $ordered {lindex $m 2}] {} {}
  if {$group eq $middle_after} {
    set center [lsort -index 2 [dict get $members center]]
    lappend sequence {*}[lmap m $center {lindex $m 2}] {} {}
  }
}

# An M6 pin must keep clear of the M6 supply straps, which cross the whole core.
proc on_strap {y} {
  set band [expr {2 * $::env(M6_STRAP_WIDTH) + $::env(M6_STRAP_SPACING)}]
  set phase [expr {fmod($y - $::env(M6_STRAP_OFFSET), $::env(M6_STRAP_PITCH))}]
  if {$phase < 0} {
    set phase [expr {$phase + $::env(M6_STRAP_PITCH)}]
  }
  set margin 0.06
  expr {$phase > $::env(M6_STRAP_PITCH) - $margin || $phase < $band + $margin}
}

# Pins from the clock outwards, one slot of PIN_PITCH each; an empty name
# leaves a slot free between groups.
proc place_side {names start_y direction} {
  set track_offset [dict create M4 0.012 M6 0.016]
  set track_pitch [dict create M4 0.048 M6 0.064]
  set slot 0
  foreach name $names {
    while {1} {
      set layer [lindex $::env(PIN_LAYERS) [expr {$slot % 2}]]
      set y [expr {$start_y + $direction * $slot * $::env(PIN_PITCH)}]
      set offset [dict get $track_offset $layer]
      set step [dict get $track_pitch $layer]
      set y [expr {$offset + round(($y - $offset) / $step) * $step}]
      incr slot
      if {$layer ne "M6" || ![on_strap $y]} {
        break
      }
    }
    if {$name eq ""} {
      continue
    }
    place_pin -pin_name $name -layer $layer -location [list $::die_x1 $y] -force_to_die_boundary
    set ::pin_low [expr {min($::pin_low, $y)}]
    set ::pin_high [expr {max($::pin_high, $y)}]
  }
}

set pin_low 1e9
set pin_high -1e9
set clock_slot [lsearch $sequence clk]
set mid_y [expr {($die_y0 + $die_y1) / 2}]
place_side [lrange $sequence $clock_slot end] $mid_y 1
place_side [lreverse [lrange $sequence 0 [expr {$clock_slot - 1}]]] [expr {$mid_y - $::env(PIN_PITCH)}] -1
puts [format "pins from y %.3f to %.3f um" $pin_low $pin_high]

# Keep the pins clear of the corner memories
foreach inst [list [lindex $hypothesis_rams 1] [lindex $hypothesis_rams 2]] {
  set box [$inst getBBox]
  set low [expr {[$box yMin] / double($units) - $::env(MACRO_PIN_CHANNEL)}]
  set high [expr {[$box yMax] / double($units) + $::env(MACRO_PIN_CHANNEL)}]
  if {$pin_high > $low && $pin_low < $high} {
    error "port pins run beside [$inst getName]"
  }
}

# Rows cut around the macros, taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_db $::env(LEVEL_DIR)/floorplan.odb
write_def $::env(LEVEL_DIR)/floorplan.def
