# Procedures that the ECO stages share

# Pins of every net, to tell afterwards which nets a step touched
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc touched_nets {before after} {
  set touched {}
  dict for {name names} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $names} {
      lappend touched $name
    }
  }
  return $touched
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Fillers within a margin (um) of a target, in its row and the rows beside it, go
proc clear_fillers {block targets margin} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {int($margin * $units)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cleared 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    lassign [center $inst] x y
    foreach point $targets {
      lassign $point tx ty
      if {abs($x - $tx) < $reach && abs($y - $ty) < $row_height} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  return $cleared
}

# Legalizes the cells named in moving, with every other placed cell locked
proc place_only {block moving} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
