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
