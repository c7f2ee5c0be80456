# Timing ECO on the routed top: slower flavors on the spine's clock branch,
# then faster flavors of the hold buffers on the worst paths through the
# slices' output pins and from the top's inputs
#
# Hold repair strings buffers on the paths from the slices' pins to the
# spine's registers, and at the slow corner they take setup that the slice
# port budgets need. A cell of another threshold flavor has the same outline
# and pins, so a swap needs no new placement or routing. Each swap steps one
# buffer of the worst path one flavor faster, and is kept only while hold at
# both corners stays above the floor. Paths from the top's inputs aim higher,
# as told below.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/timing_eco.spef
read_spef $::env(LEVEL_DIR)/timing_eco.spef
functional_mode
read_spef $::env(LEVEL_DIR)/timing_eco.spef

source flow/spine_branch.tcl

set block [ord::get_db_block]
set database [ord::get_db]
set candidates {}
foreach head [branch_heads [[$block findBTerm $::env(CLOCK_PORT)] getNet]] {
  # the head and the single buffers below it
  set inst $head
  while {1} {
    lappend candidates $inst
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] findITerm Y] eq "NULL"} {
      break
    }
    set inst [lindex $loads 0]
  }
}
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set gap [reference_gap]
puts [format "timing ECO: spine's clock branch headed by %s; reference difference %.1f ps" \
  [join [lmap inst $candidates {$inst getName}] ", "] $gap]
foreach inst $candidates {
  foreach rank {0 1} {
    set master [[$inst getMaster] getName]
    set suffix [lindex $slower [expr {2 * $rank}]]
    if {![string match *$suffix $master]} {
      continue
    }
    set new [string range $master 0 end-[string length $suffix]][lindex $slower [expr {2 * $rank + 1}]]
    $inst swapMaster [$database findMaster $new]
    set next [reference_gap]
    if {$next >= $gap} {
      $inst swapMaster [$database findMaster $master]
      break
    }
    puts [format "timing ECO: %s %s -> %s, reference difference %.1f ps" [$inst getName] $master $new $next]
    set gap $next
  }
}

set target $::env(ECO_SETUP_TARGET)
set floor $::env(ECO_HOLD_FLOOR)
set slice_outputs [get_pins -of_objects [get_cells u_slice_*] -filter "direction == output"]

proc endpoint_slack {pin side} {
  get_property [get_pins $pin] [expr {$side eq "max" ? "slack_max" : "slack_min"}]
}

# Swaps on the paths that 'through' names (-through or -from, and its pins)
# until each endpoint has the setup target, with hold above the floor
proc speed_up {through pins target floor} {
  set block [ord::get_db_block]
  set database [ord::get_db]
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  set swaps 0
  set stopped 0
  set ends [find_timing_paths $through $pins -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $target]
  foreach path_end $ends {
    set end [get_full_name [$path_end pin]]
    set tried [dict create]
    while {[endpoint_slack $end max] < $target} {
      # The buffer of the worst such path whose flavor is slowest
      set path_end [lindex [find_timing_paths $through $pins -to [get_pins $end] -path_delay max] 0]
      set choice ""
      foreach rank {0 1} {
        foreach pin [[$path_end path] pins] {
          if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name]} {
            continue
          }
          set inst [$block findInst $name]
          if {$inst eq "NULL" || [dict exists $tried $name] || ![string match hold* $name]} {
            continue
          }
          set master [[$inst getMaster] getName]
          set suffix [lindex $faster [expr {2 * $rank}]]
          if {[string match *$suffix $master]} {
            set choice [list $inst $master [string range $master 0 end-[string length $suffix]][lindex $faster [expr {2 * $rank + 1}]]]
            break
          }
        }
        if {$choice ne ""} {
          break
        }
      }
      if {$choice eq ""} {
        incr stopped
        break
      }
      lassign $choice inst old new
      dict set tried [$inst getName] 1
      $inst swapMaster [$database findMaster $new]
      if {[endpoint_slack $end min] < $floor} {
        $inst swapMaster [$database findMaster $old]
        continue
      }
      incr swaps
      puts "timing ECO: [$inst getName] $old -> $new, $end setup [format %.1f [endpoint_slack $end max]] hold [format %.1f [endpoint_slack $end min]]"
    }
  }
  return [list [llength $ends] $swaps $stopped]
}

lassign [speed_up -through $slice_outputs $target $floor] ends swaps stopped
puts "timing ECO: $ends endpoints through the slices' pins under $target ps, $swaps buffers swapped, $stopped endpoints left without a candidate"

# The inputs' paths lose the difference in flat timing at the slow corner,
# so their target moves by it. Their hold is already counted in flat
# timing's terms (read_constraints).
set later [expr {max(0.0, [mean_block_arrival slow SS])}]
set input_target [expr {$target + $later}]
set input_floor $floor
lassign [speed_up -from [all_inputs -no_clocks] $input_target $input_floor] ends swaps stopped
puts [format "timing ECO: %d endpoints from the inputs under %.1f ps, %d buffers swapped, %d endpoints left without a candidate (hold floor %.1f ps)" \
  $ends $input_target $swaps $stopped $input_floor]
file delete $::env(LEVEL_DIR)/timing_eco.spef
