# The spine's clock branch in the top's tree

# The two means drift apart in opposite ways at
# the two corners, since the spine's tree runs on long wires, whose delay is
# the same at both, and the slices' trees on cells. Slower flavors of the
# buffers that clock only the spine's registers move the spine's mean later,
# more at the slow corner than at the fast one, and so share the difference
# evenly between the corners. Each step is kept only if the larger of the
# two differences shrinks.
proc spine_branch {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list 0 {}]
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || ![string match BUF* [$master getName]]} {
      lappend found {}
      continue
    }
    lassign [spine_branch [$output getNet]] only below
    if {!$only} {
      return [list 0 {}]
    }
    lappend found [list $inst {*}$below]
  }
  list 1 $found
}
proc branch_heads {net} {
  set heads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst findITerm Y] eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[lindex [spine_branch $output] 0]} {
      lappend heads $inst
    } else {
      lappend heads {*}[branch_heads $output]
    }
  }
  return $heads
}
# Gap between the block's and the spine's mean clock arrival: the larger of
# the slow corner's and the fast corner's, each counted the way that moves
# the spine later
proc reference_gap {} {
  expr {max([mean_block_arrival slow SS], -[mean_block_arrival fast FF])}
}

# Buffers driven by a buffer of the tree
proc buffer_loads {inst} {
  set found {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [$load findITerm Y] ne "NULL" && [string match BUF* [[$load getMaster] getName]]} {
      lappend found $load
    }
  }
  return $found
}

# Each level of the spine's branches, from their heads down, one flavor
# slower as a whole, while the gap shrinks. Returns the gap.
proc slow_spine_levels {label} {
  set database [ord::get_db]
  set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  set level [branch_heads [[[ord::get_db_block] findBTerm $::env(CLOCK_PORT)] getNet]]
  set gap [reference_gap]
  puts [format "%s: spine's clock branches headed by %s; reference difference %.1f ps" $label \
    [join [lmap inst $level {$inst getName}] ", "] $gap]
  set depth 0
  while {[llength $level] > 0} {
    set swapped {}
    foreach inst $level {
      set master [[$inst getMaster] getName]
      foreach rank {0 1} {
        set suffix [lindex $slower [expr {2 * $rank}]]
        if {[string match *$suffix $master]} {
          $inst swapMaster [$database findMaster [string range $master 0 end-[string length $suffix]][lindex $slower [expr {2 * $rank + 1}]]]
          lappend swapped $inst $master
          break
        }
      }
    }
    if {[llength $swapped] > 0} {
      set next [reference_gap]
      if {$next >= $gap} {
        foreach {inst master} $swapped {
          $inst swapMaster [$database findMaster $master]
        }
        break
      }
      puts [format "%s: %d buffers of level %d one flavor slower, reference difference %.1f ps" $label \
        [expr {[llength $swapped] / 2}] $depth $next]
      set gap $next
    }
    set below {}
    foreach inst $level {
      lappend below {*}[buffer_loads $inst]
    }
    set level [lsort -unique $below]
    incr depth
  }
  return $gap
}
