# Facts of a routed level for the handoff's checks, and its pin or port order
read_db $::env(LEVEL_DIR)/final.odb
set block [ord::get_db_block]
set name [$block getName]
set out $::env(HANDOFF_DIR)

# Port order along the die's edges: each signal port, its layer, place and
# edge, counter-clockwise from the south-west corner
proc write_port_order {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == [$die yMin]} {
          set key [list 0 [$box xMin]]
          set edge south
        } elseif {[$box xMax] == [$die xMax]} {
          set key [list 1 [$box yMin]]
          set edge east
        } elseif {[$box yMax] == [$die yMax]} {
          set key [list 2 [expr {-[$box xMin]}]]
          set edge north
        } elseif {[$box xMin] == [$die xMin]} {
          set key [list 3 [expr {-[$box yMin]}]]
          set edge west
        } else {
          error "[$bterm getName] has a pin off the die's edges"
        }
        lappend ports [list {*}$key [$bterm getName] [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $edge]
      }
    }
  }
  set file [open $path w]
  puts $file "# Written by the handoff from [$block getName]: port, layer, x0 y0 x1 y1 (um), edge;\
    counter-clockwise from the south-west corner"
  foreach port [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $ports]]] {
    puts $file [format "%-24s %s %9.3f %9.3f %9.3f %9.3f %s" {*}[lrange $port 2 end]]
  }
  close $file
}

# One line a fact, in database units: the die, each port and its shapes, the
# supply nets' shapes on the level's pin layer, the masters and their types,
# each instance with its master's origin and orientation, and each signal
# pin of an instance with its net and direction
set file [open $::env(HANDOFF_WORK)/${name}_database.txt w]
puts $file "design $name"
puts $file "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $file "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file "shape [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(SUPPLY_PIN_LAYER)} {
        continue
      }
      puts $file "supply [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [[$inst getMaster] getType]
}
dict for {master type} $masters {
  puts $file "master $master $type"
}
foreach inst [$block getInsts] {
  lassign [$inst getOrigin] x y
  puts $file "instance [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $file "pin [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]"
  }
}
close $file

# The order last, so that it is no older than the facts
if {$::env(HANDOFF_ORDER) eq "pins"} {
  source flow/pin_order.tcl
  write_pin_order $out/${name}_pins.txt
} else {
  write_port_order $out/${name}_ports.txt
}
puts "database facts and $::env(HANDOFF_ORDER) order of $name written"
