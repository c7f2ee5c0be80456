# Timing ECO on the routed top: faster flavors of the hold buffers on the
# worst paths through the slices' output pins
#
# Hold repair strings buffers on the paths from the slices' pins to the
# spine's registers, and at the slow corner they take setup that the slice
# port budgets need. A cell of another threshold flavor has the same outline
# and pins, so a swap needs no new placement or routing. Each swap steps one
# buffer of the worst path one flavor faster, and is kept only while hold at
# both corners stays above the floor.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/timing_eco.spef
read_spef $::env(LEVEL_DIR)/timing_eco.spef
functional_mode
read_spef $::env(LEVEL_DIR)/timing_eco.spef

set target $::env(ECO_SETUP_TARGET)
set floor $::env(ECO_HOLD_FLOOR)
set block [ord::get_db_block]
set database [ord::get_db]
set slice_outputs [get_pins -of_objects [get_cells u_slice_*] -filter "direction == output"]
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

proc endpoint_slack {pin side} {
  get_property [get_pins $pin] [expr {$side eq "max" ? "slack_max" : "slack_min"}]
}

set swaps 0
set stopped 0
set ends [find_timing_paths -through $slice_outputs -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $target]
foreach path_end $ends {
  set end [get_full_name [$path_end pin]]
  set tried [dict create]
  while {[endpoint_slack $end max] < $target} {
    # The buffer of the worst path through a slice pin whose flavor is slowest
    set path_end [lindex [find_timing_paths -through $slice_outputs -to [get_pins $end] -path_delay max] 0]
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
puts "timing ECO: [llength $ends] endpoints under $target ps, $swaps buffers swapped, $stopped endpoints left without a candidate"
file delete $::env(LEVEL_DIR)/timing_eco.spef
