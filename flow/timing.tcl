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
