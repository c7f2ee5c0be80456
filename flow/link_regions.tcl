# Spine link registers placed beside the slice pins that they drive or sample
#
# Each slice link is registered at both ends. The spine's logic sits near the
# top's ports on the south edge, so without a region the placer pulls a link
# register there and the long wire to the slice pin falls inside the link's
# budget. A register that serves one slice gets a region beside that slice's
# pin group, on the slice's side of the spine; one that serves several slices
# (reset, shared configuration, start) gets one region between the south and
# north pin groups. The port registers of the stream inputs get a band along
# the south edge. The regions are inclusive: other cells may use them too.
source flow/libraries.tcl
read_db $::env(LEVEL_DIR)/floorplan_grid.odb
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double($::units)}
}
proc dbu {value} {
  expr {round($value * $::units)}
}

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc signal_terms {inst direction} {
  set found {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL" && [$term getIoType] eq $direction} {
      lappend found $term
    }
  }
  return $found
}

# Register behind a slice input, through buffers and inverters only
proc driving_register {net} {
  for {set depth 0} {$depth < 6} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return {}
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[is_register $driver]} {
      return [list $driver]
    }
    if {![is_repeater $driver]} {
      return {}
    }
    set net [[lindex [signal_terms $driver INPUT] 0] getNet]
  }
  return {}
}

# Registers whose data input a slice output reaches within two gates. A wider
# cone is logic, not a link register, and is left to the placer.
proc sampling_registers {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_register $inst]} {
          if {[[$term getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        } else {
          foreach out [signal_terms $inst OUTPUT] {
            if {[$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set found [lsort -unique $found]
  if {[llength $found] > 4} {
    return {}
  }
  return $found
}

# Pin groups of the slice, as its floorplan orders them
proc pin_group {name} {
  set base [lindex [split $name {[}] 0]
  if {$base eq "rst_n"} {
    return reset
  }
  lindex [split $base _] 0
}

# Link registers by the slices and pin groups that they serve
set serves [dict create]
set pins [dict create]
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set slice [$inst getName]
  lappend slices $slice
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    set net [$term getNet]
    if {$net eq "NULL" || [[$term getMTerm] getSigType] ne "SIGNAL" || $name eq "clk"} {
      continue
    }
    set group [pin_group $name]
    if {$group eq "scan"} {
      continue
    }
    if {[$term getIoType] eq "INPUT"} {
      set registers [driving_register $net]
    } else {
      set registers [sampling_registers $net]
    }
    set box [$term getBBox]
    foreach register $registers {
      dict lappend serves [$register getName] [list $slice $group]
      dict lappend pins [$register getName] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}

# One region a slice and pin group, and one for the shared registers
set members [dict create]
set shared_y {}
dict for {name uses} $serves {
  set uses [lsort -unique $uses]
  set inst [$block findInst $name]
  set users [lsort -unique [lmap use $uses {lindex $use 0}]]
  if {[llength $users] == 1} {
    foreach use $uses {
      dict lappend members $use $inst
    }
  } else {
    dict lappend members shared $inst
    lappend shared_y {*}[dict get $pins $name]
  }
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set middle [expr {($core_x0 + $core_x1) / 2}]
set width [dbu $::env(LINK_REGION_WIDTH)]
set pad [dbu $::env(LINK_REGION_PAD)]
set rows_height [dbu 0.27]
proc snap_row {y} {
  expr {int(round(double($y) / $::rows_height)) * $::rows_height}
}
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Pin span of one group on one slice instance
proc group_span {slice group} {
  set inst [$::block findInst $slice]
  set low 1e18
  set high -1e18
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    if {[[$term getMTerm] getSigType] ne "SIGNAL" || $name eq "clk" || [pin_group $name] ne $group} {
      continue
    }
    set box [$term getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  list $low $high [expr {([[$inst getBBox] xMin] < $::middle) ? "west" : "east"}]
}

# Boxes of the slices' groups first: one a pin group, split at the middle
# where two groups of one side meet
set boxes {}
dict for {key insts} $members {
  if {$key eq "shared"} {
    continue
  }
  lassign $key slice group
  lassign [group_span $slice $group] low high side
  if {$side eq "west"} {
    set x0 $core_x0
    set x1 [expr {$core_x0 + $width}]
  } else {
    set x0 [expr {$core_x1 - $width}]
    set x1 $core_x1
  }
  set needed [dbu [expr {[cell_area $insts] / $::env(LINK_REGION_DENSITY) / [microns $width]}]]
  set span [expr {max($high - $low + 2 * $pad, $needed)}]
  set centre [expr {($low + $high) / 2}]
  lappend boxes [list link_${slice}_$group $x0 [expr {$centre - $span / 2}] $x1 [expr {$centre + $span / 2}] $insts]
}
set boxes [lsort -real -index 2 [lsort -integer -index 1 $boxes]]
for {set i 0} {$i < [llength $boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $i] name_a ax0 ay0 ax1 ay1
    lassign [lindex $boxes $j] name_b bx0 by0 bx1 by1
    if {$ax0 == $bx0 && $by0 < $ay1 && $ay0 < $by1} {
      set split [expr {($ay1 + $by0) / 2}]
      lset boxes $i 4 $split
      lset boxes $j 2 $split
    }
  }
}
set boxes [lmap box $boxes {
  lset box 2 [snap_row [lindex $box 2]]
  lset box 4 [snap_row [lindex $box 4]]
  set box
}]

# The shared registers: the full spine width, centred on the mean of the
# pins they serve, within the band that the slices' groups leave free there
if {[dict exists $members shared]} {
  set insts [dict get $members shared]
  set centre [expr {[tcl::mathop::+ {*}$shared_y] / double([llength $shared_y])}]
  set height [dbu [expr {max(2.0, [cell_area $insts] / $::env(LINK_REGION_DENSITY) / [microns [expr {$core_x1 - $core_x0}]])}]]
  set floor -1e18
  set ceiling 1e18
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    if {$y1 <= $centre} {
      set floor [expr {max($floor, $y1)}]
    } elseif {$y0 >= $centre} {
      set ceiling [expr {min($ceiling, $y0)}]
    } else {
      set ceiling [expr {min($ceiling, $y0)}]
    }
  }
  set y1 [expr {min($centre + $height / 2, $ceiling)}]
  set y0 [expr {max($y1 - $height, $floor)}]
  if {$y1 - $y0 < $height} {
    error "no free band of [microns $height] um for the shared link registers"
  }
  lappend boxes [list link_shared $core_x0 [snap_row $y0] $core_x1 [snap_row $y1] $insts]
}

# Port registers of the core clock's stream inputs, in a band along the
# spine's south edge, where the top's ports stand. Placed freely, the placer
# pulls them toward the slices they feed, and the wire from the pin falls
# inside the input budget (a feature register stood 195 um from its pin).
proc port_registers {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term getIoType] ne "INPUT"} {
          continue
        }
        if {[is_register $inst]} {
          if {[[$term getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        } elseif {[is_repeater $inst]} {
          foreach out [signal_terms $inst OUTPUT] {
            if {[$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set port_insts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $::env(PORT_REGION_PORTS) [lindex [split $name {[}] 0]] < 0} {
    continue
  }
  if {[$bterm getNet] ne "NULL"} {
    lappend port_insts {*}[port_registers [$bterm getNet]]
  }
}
set port_insts [lsort -unique $port_insts]
if {[llength $port_insts] == 0} {
  error "no port register found behind $::env(PORT_REGION_PORTS)"
}
set core_y0 [$core yMin]
set height [dbu [expr {max(2.0, [cell_area $port_insts] / $::env(PORT_REGION_DENSITY) / [microns [expr {$core_x1 - $core_x0}]])}]]
set port_y1 [expr {[snap_row [expr {$core_y0 + $height}]] + $::rows_height}]
foreach box $boxes {
  if {[lindex $box 2] < $port_y1} {
    error "the port register band up to [microns $port_y1] um meets [lindex $box 0]"
  }
}
lappend boxes [list port_registers $core_x0 $core_y0 $core_x1 $port_y1 $port_insts]

set regions 0
foreach box $boxes {
  lassign $box name x0 y0 x1 y1 insts
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group_object [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group_object addInst $inst
  }
  incr regions
  puts [format "%-28s %4d registers, %7.1f um2 of cells in %.2f %.2f %.2f %.2f" $name [llength $insts] \
    [cell_area $insts] [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
if {$regions == 0} {
  error "no link register found"
}

write_db $::env(LEVEL_DIR)/floorplan_links.odb
write_def $::env(LEVEL_DIR)/floorplan_links.def
