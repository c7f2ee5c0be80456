# Top floorplan: four slice instances around the spine, ports on the spine's south edge
source flow/read_lef.tcl
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC)
set_thread_count $::env(NUM_CORES)

# The floorplan starts with rows over the die, since every block must fit in
# the core; once the slices stand, the rows and the core shrink to the spine.
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
initialize_floorplan -die_area $::env(DIE_AREA) -core_area [list $die_x0 $core_y0 $die_x1 $core_y1] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Slice origins and the mirrored copies' far edges lie on the common grid of
# the vertical pitches in x, and on the common grid of the horizontal pitches
# and the rows in y, so that every slice pin sits on a track of the top.
set x_grid 0.576
set y_grid 8.64

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bimini_slice"} {
    if {![regexp {^u_slice_(\d)$} [$inst getName] -> index]} {
      error "slice instance [$inst getName] is not one of u_slice_0 to u_slice_3"
    }
    dict set slices $index $inst
  }
}
if {[lsort [dict keys $slices]] ne {0 1 2 3}} {
  error "slice instances [dict keys $slices]"
}
set master [[dict get $slices 0] getMaster]
set slice_width [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]
foreach size [list $slice_width $slice_height] grid [list $x_grid $y_grid] {
  if {abs($size / $grid - round($size / $grid)) > 1e-6} {
    error "slice outline $slice_width x $slice_height is off the $grid um grid"
  }
}

# u_slice_0 south-west and u_slice_1 north-west in R0; u_slice_2 south-east
# and u_slice_3 north-east mirrored, so that all pins face the spine
set north_y [expr {ceil(($die_y0 + $slice_height + $::env(SLICE_CHANNEL)) / $y_grid - 1e-6) * $y_grid}]
set west_x [expr {$die_x0 + $::env(SLICE_MARGIN)}]
set east_x [expr {$die_x1 - $::env(SLICE_MARGIN) - $slice_width}]
set plan [dict create \
  0 [list $west_x $die_y0 R0] \
  1 [list $west_x $north_y R0] \
  2 [list $east_x $die_y0 MY] \
  3 [list $east_x $north_y MY]]
dict for {index place} $plan {
  lassign $place x y orient
  set inst [dict get $slices $index]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box xMax]] {
    if {abs([microns $value] / $x_grid - round([microns $value] / $x_grid)) > 1e-6} {
      error "[$inst getName] edge at [microns $value] um is off the $x_grid um grid"
    }
  }
  if {abs([microns [$box yMin]] / $y_grid - round([microns [$box yMin]] / $y_grid)) > 1e-6} {
    error "[$inst getName] origin off the $y_grid um grid"
  }
  puts [format "%s %s at %.3f %.3f" [$inst getName] $orient [microns [$box xMin]] [microns [$box yMin]]]
}
set spine_x0 [expr {$west_x + $slice_width}]
set spine_x1 $east_x
set channel [expr {$north_y - $die_y0 - $slice_height}]
puts [format "spine %.3f um wide, slice channel %.3f um" [expr {$spine_x1 - $spine_x0}] $channel]
if {$channel > 10.0} {
  error "channel between slices over 10 um"
}

# Rows and core of the spine alone
set site_width 0.054
set sites [expr {int(round(($core_x1 - $core_x0) / $site_width))}]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set y [lindex $origin 1]
  set orient [$row getOrient]
  set site [$row getSite]
  set name [$row getName]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {round($core_x0 * $units)}] $y $orient HORIZONTAL \
    $sites [expr {round($site_width * $units)}]
}
$block setCoreArea [odb::new_Rect [expr {round($core_x0 * $units)}] [expr {round($core_y0 * $units)}] \
  [expr {round($core_x1 * $units)}] [expr {round($core_y1 * $units)}]]

# Ports on the spine's south edge, alternating M5 and M7 at two tracks or
# more. From the edge's centre, where clk enters, the register port and the
# hypothesis input go west and the feature bits of slices 0 and 1 beyond them;
# the rest of the control, the hypothesis output and the feature bits of
# slices 2 and 3 go east.
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      if {![regexp {\[(\d+)\]$} $name -> bit]} {
        set bit -1
      }
      lappend found [list $bit $name]
    }
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}
proc feature_bits {low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "feat_data\[$bit\]"
  }
  return $bits
}
set west [concat \
  [ports reg_req] [ports reg_write] [ports reg_addr*] [ports reg_wdata*] [ports reg_ack] [ports reg_rdata*] {} \
  [ports hyp_in_valid] [ports hyp_in_ready] [ports hyp_in_data*] {} \
  [lreverse [feature_bits 0 255]]]
set east [concat \
  [ports rst_n] [ports reg_clk] [ports reg_rst_n] [ports irq] [ports scan_en] [ports scan_in*] [ports scan_out*] {} \
  [ports feat_valid] [ports feat_ready] {} \
  [ports hyp_out_valid] [ports hyp_out_ready] [ports hyp_out_data*] {} \
  [feature_bits 256 511]]

set placed [concat clk $west $east]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place on the edge"
  }
}

# A pin keeps clear of the spine's supply straps of its layer, which end at
# the core's edge just above it.
proc on_strap {layer x} {
  set width $::env(${layer}_STRAP_WIDTH)
  set pitch $::env(${layer}_STRAP_PITCH)
  set band [expr {2 * $width + $::env(${layer}_STRAP_SPACING)}]
  set origin [expr {$::core_x0 + $::env(${layer}_STRAP_OFFSET)}]
  set phase [expr {fmod($x - $origin, $pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  set margin 0.06
  expr {$phase > $pitch - $margin || $phase < $band + $margin}
}

# Free places of one side, nearest the centre first: every second track of
# each pin layer, clear of the straps
proc places {start_x direction limit} {
  set found {}
  foreach layer $::env(PIN_LAYERS) {
    set offset [dict get {M5 0.012 M7 0.016} $layer]
    set step [expr {2 * [dict get {M5 0.048 M7 0.064} $layer]}]
    set track [expr {$direction > 0 ? ceil(($start_x - $offset) / $step) : floor(($start_x - $offset) / $step)}]
    while {1} {
      set x [expr {$offset + $track * $step}]
      if {abs($x - $start_x) > $limit} {
        break
      }
      if {![on_strap $layer $x]} {
        lappend found [list [expr {abs($x - $start_x)}] $x $layer]
      }
      set track [expr {$track + $direction}]
    }
  }
  lsort -real -index 0 $found
}

proc place_side {names start_x direction limit} {
  set free [places $start_x $direction $limit]
  if {[llength $free] < [llength $names]} {
    error "[llength $names] ports for [llength $free] places"
  }
  foreach name $names place [lrange $free 0 [expr {[llength $names] - 1}]] {
    if {$name eq ""} {
      continue
    }
    lassign $place distance x layer
    place_pin -pin_name $name -layer $layer -location [list $x $::die_y0] -force_to_die_boundary
    set ::pin_low [expr {min($::pin_low, $x)}]
    set ::pin_high [expr {max($::pin_high, $x)}]
  }
}
set pin_low 1e9
set pin_high -1e9
set middle [expr {($spine_x0 + $spine_x1) / 2}]
set reach [expr {($core_x1 - $core_x0) / 2}]
place_side [concat clk $east] $middle 1 $reach
place_side $west [expr {$middle - 0.1}] -1 [expr {$reach - 0.1}]
puts [format "pins from x %.3f to %.3f um" $pin_low $pin_high]
if {$pin_low < $spine_x0 || $pin_high > $spine_x1} {
  error "ports overrun the spine's south edge"
}

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_db $::env(LEVEL_DIR)/floorplan.odb
write_def $::env(LEVEL_DIR)/floorplan.def
