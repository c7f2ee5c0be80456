# Constraints, stage figures and worst paths at both corners
set ::stage_start [clock milliseconds]

proc microns2 {area} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$area / double($units) / $units}
}

# Cells, taps and macros over the core, as the placement check counts them.
# At the top the core is the spine, and the slices stand outside it.
proc placed_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells 0.0
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [microns2 [expr {double([$master getWidth]) * [$master getHeight]}]]
    if {[$master isFiller] || ([$master isBlock] && ![$core contains [[$inst getBBox] getBox]])} {
      continue
    }
    set total [expr {$total + $area}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [microns2 [expr {double([$core dx]) * [$core dy]}]]
  list $cells [expr {100.0 * $total / $core_area}]
}

# The constraints once the tree is built. Input ports that drive nothing
# (bits that the design ignores) then lose their input delays: against a
# reference pin, the timer takes such a port for an endpoint without a check.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set block [ord::get_db_block]
  foreach port [get_ports -filter "direction == input"] {
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL" || [llength [$net getITerms]] > 0} {
      continue
    }
    foreach path_end [find_timing_paths -from $port -unconstrained -path_delay max] {
      unset_input_delay -clock [get_full_name [$path_end startpoint_clock]] $port
    }
  }

  # At the top, hold from the stream inputs counts as flat timing counts it:
  # from the mean clock arrival over every register of the block, which the
  # slices' registers pull earlier at the fast corner.
  if {[info exists ::env(FLAT_HOLD_INPUTS)] && [info exists ::env(SLICE_DIR)]} {
    set earlier [expr {max(0.0, -[mean_block_arrival fast FF])}]
    set inputs {}
    foreach port [get_ports $::env(FLAT_HOLD_INPUTS)] {
      set net [$block findNet [get_full_name $port]]
      if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        lappend inputs $port
      }
    }
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$earlier}] $inputs
    puts [format "hold of %d stream inputs counted from %.1f ps before the spine's mean clock arrival" \
      [llength $inputs] $earlier]
  }
}

# The top's layout, like its sign-off and the hand-off's views, counts the
# port budgets from the spine's registers alone, since the slices are their
# views there. Flat timing counts them from every register of the block, and
# the slices' registers are clocked later than the spine's at the slow
# corner and earlier at the fast one (run r14: 15 to 20 ps). The difference
# of the two means stands in for that of the two references.
proc mean_block_arrival {corner view} {
  set block [ord::get_db_block]
  set spine [mean_clock_arrival clk $corner]
  set spine_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      incr spine_count
    }
  }
  if {![info exists ::slice_registers]} {
    set source [open $::env(SLICE_DIR)/final.v]
    set ::slice_registers [regexp -all -line {^\s*(DFF|SDF|ASYNC_DFF)\S*_ASAP7_75t_\S+\s} [read $source]]
    close $source
  }
  set slice_count $::slice_registers
  set source [open $::env(SLICE_DIR)/views/bimini_slice_$view.arrival]
  regexp {mean_clock_arrival_ps\s+(\S+)} [read $source] -> inside
  close $source
  set sum [expr {$spine * $spine_count}]
  set count $spine_count
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 1 \
      [get_pins [$inst getName]/$::env(MEMORY_CLOCK_PIN)]]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      error "no clock arrival at [$inst getName]"
    }
    set sum [expr {$sum + $slice_count * (($early + $late) / 2.0 + $inside)}]
    incr count $slice_count
  }
  set mean [expr {$sum / $count}]
  puts [format "mean clock arrival at the %s corner %.1f ps over the spine's %d registers, %.1f ps over the block's %d" \
    $corner $spine $spine_count $mean $count]
  expr {$mean - $spine}
}

# The constraints of functional mode, with scan_en held low as sign-off reads
# them. A load set after parasitics is timed wrongly until they are read
# again, so this comes before the stage's last estimate or extraction.
proc functional_mode {} {
  unset -nocomplain ::env(SCAN_EN_FREE)
  read_constraints
}

# Setup and hold at each corner. Extra figures of the stage come as name and
# value.
proc report_stage {stage args} {
  set figures [list "stage $stage"]
  foreach scene [get_scenes] {
    set corner [$scene name]
    foreach side {max min} check {setup hold} {
      set worst [sta::worst_slack_scene $scene $side]
      # With no path timed the worst slack is a huge number, not a pass.
      if {$worst > 1e-6} {
        error "no $check path is timed at the $corner corner"
      }
      lappend figures [format "%-24s %10.1f ps" "${check}_wns_$corner" [sta::format_time $worst 3]]
      lappend figures [format "%-24s %10.1f ps" "${check}_tns_$corner" \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 3]]
    }
  }
  lassign [placed_area] cell_area utilization
  lappend figures [format "%-24s %10.1f um2" cell_area $cell_area]
  lappend figures [format "%-24s %10.1f %%" utilization $utilization]
  foreach {name value} $args {
    lappend figures [format "%-24s %10s" $name $value]
  }
  lappend figures [format "%-24s %10.1f s" run_time [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
  puts [join $figures \n]

  set report [open $::env(LEVEL_DIR)/${stage}_timing.rpt w]
  puts $report [join $figures \n]
  puts $report ""
  puts $report [format "%-6s %-5s %8s  %-60s %s" corner check slack startpoint endpoint]
  foreach scene [get_scenes] {
    foreach side {max min} check {setup hold} {
      foreach path_end [find_timing_paths -path_delay $side -scenes [$scene name] -group_path_count 20 \
                          -endpoint_path_count 1 -sort_by_slack] {
        puts $report [format "%-6s %-5s %8s  %-60s %s" [$scene name] $check [sta::format_time [$path_end slack] 1] \
          [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
      }
    }
  }
  close $report

  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} > $::env(LEVEL_DIR)/${stage}_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} >> $::env(LEVEL_DIR)/${stage}_paths.rpt
}

# Hold margins by path class. Paths at the level's ports, and at the top
# also those at the slices' pins, keep HOLD_MARGIN for what flat timing
# reads there apart from the level's own timing. Paths that start and end
# on the level's own clock tree take HOLD_MARGIN_INSIDE alone, for what
# sign-off reads apart from the layout flow. The repair aims at HOLD_MARGIN,
# and while it runs the clock pins that capture inside paths have their
# hold uncertainty lowered by the difference. The kit's hold buffers
# (HOLD_CELLS) are free for this repair alone.
proc clock_hold_uncertainty {clock} {
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1 \
              -to [all_registers -clock $clock -data_pins]]
  if {[llength $ends] == 0} {
    error "no hold check is timed on $clock"
  }
  set path_end [lindex $ends 0]
  expr {[$path_end data_required_time] - [$path_end target_clk_arrival] - [$path_end check_crpr] - [$path_end margin]}
}

proc inside_clock_pins {clock} {
  set block [ord::get_db_block]
  # Ports and the slices' outputs start the paths of the port class
  set starts {}
  set clock_ports {}
  foreach other [all_clocks] {
    foreach source [get_property $other sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ne "scan_en"} {
      lappend starts $port
    }
  }
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![memory_master [[$inst getMaster] getName]]} {
      lappend blocks [$inst getName]
      lappend starts {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
  }
  set port_class [dict create]
  foreach path_end [find_timing_paths -from $starts -path_delay min -scenes fast -group_path_count 10000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$path_end endpoint]]
    if {[regexp {^(.*)/[^/]+$} $pin -> inst]} {
      dict set port_class $inst 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $port_class $inst] && $inst ni $blocks} {
      lappend pins $pin
    }
  }
  return $pins
}

proc memory_master {name} {
  foreach pattern $::env(MEMORY_MASTERS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The inside paths' capturing clock pins at the lowered hold uncertainty,
# for one repair; the returned pins take the clocks' own back after it
proc lower_inside_hold {} {
  set extra [expr {$::env(HOLD_MARGIN) - $::env(HOLD_MARGIN_INSIDE)}]
  set lowered {}
  foreach clock [all_clocks] {
    set uncertainty [sta::format_time [clock_hold_uncertainty $clock] 3]
    set pins [inside_clock_pins $clock]
    set inside [expr {$uncertainty - $extra}]
    puts [format "hold repair on %s: %d clock pins capture inside paths, at a hold uncertainty of %.1f ps for %.1f ps" \
      [get_full_name $clock] [llength $pins] $inside $uncertainty]
    set_clock_uncertainty -hold $inside $pins
    lappend lowered {*}$pins
  }
  return $lowered
}

proc repair_hold {} {
  set lowered [lower_inside_hold]
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use $::env(DONT_USE_CELLS)
  unset_clock_uncertainty -hold $lowered
}
