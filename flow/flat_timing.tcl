# Flat timing of the top with the slice netlist in every instance, one mode and corner a session

# What a script prints, run in the caller's scope with its errors passed on.
# OpenSTA's own with_output_to_variable swallows them.
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$code} {
    puts -nonewline $text
    return -options $options $result
  }
  return $text
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat timing can't run: $path is missing or empty"
  }
  return $path
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set slice $::env(FLAT_SLICE)
set top_netlist [input_file $::env(FLAT_TOP_NETLIST)]
set slice_netlist [input_file $::env(FLAT_SLICE_NETLIST)]
set top_spef [input_file $::env(FLAT_TOP_SPEF)]
set slice_spef [input_file $::env(FLAT_SLICE_SPEF)]
set sdc [input_file $::env(FLAT_SDC)]
set out $::env(FLAT_OUT)

# Results of an earlier run never stand for this one
file delete -force $out
file mkdir $out
sta::set_thread_count $::env(FLAT_THREADS)

# Liberty of one corner. The cell libraries come first, since the first file
# read sets the time unit, and the constraints are in ps.
foreach lib $::env(FLAT_CELL_LIBERTY) {
  read_liberty [input_file $lib]
}
set cell_libraries [get_libs *]
foreach lib $::env(FLAT_MEMORY_LIBERTY) {
  read_liberty [input_file $lib]
}
set memory_cells {}
foreach library [get_libs *] {
  if {$library ni $cell_libraries} {
    lappend memory_cells {*}[get_lib_cells [get_name $library]/*]
  }
}
if {![llength $memory_cells]} {
  error "flat timing can't run: no SRAM cells were read"
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "flat timing can't run: the time unit is not 1 ps"
}

# Both levels, linked at the top. Filler and tap cells have no Liberty and
# become empty black boxes; one with pins is a cell without timing.
read_verilog $slice_netlist
read_verilog $top_netlist
set link_messages [capture {
  link_design $top
}]
puts -nonewline $link_messages
foreach {line instance} [regexp -all -inline -line {Creating black box for (\S+)\.$} $link_messages] {
  set ports [[[sta::find_instance $instance] cell] port_iterator]
  set connected [$ports has_next]
  $ports finish
  if {$connected} {
    error "flat timing can't run: $instance has neither Liberty nor a netlist"
  }
}

set instances {}
foreach instance [get_cells -filter "ref_name == $slice" *] {
  set children [$instance child_iterator]
  set linked [$children has_next]
  $children finish
  if {!$linked} {
    error "flat timing can't run: [get_full_name $instance] holds no netlist of $slice"
  }
  lappend instances [get_full_name $instance]
}
if {![llength $instances]} {
  error "flat timing can't run: $top holds no instance of $slice"
}

# Parasitics of the top, and the slice's within each instance. Warnings of a
# read (names that the netlist lacks) are kept and counted.
set spef_warnings {}
proc read_parasitics {} {
  set messages [capture {
    read_spef $::top_spef
    foreach instance $::instances {
      read_spef -path $instance $::slice_spef
    }
  }]
  foreach line [split $messages \n] {
    if {[string match Warning* $line] && $line ni $::spef_warnings} {
      lappend ::spef_warnings $line
    }
  }
}
read_parasitics

# Constraints of the top, with the tree built. Functional mode holds scan_en
# low, as sign-off reads it.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SRAMs have only a typical view, which sign-off derates by 10%
set_timing_derate -cell_delay -early 0.90 $memory_cells
set_timing_derate -cell_delay -late 1.10 $memory_cells

# A load that the constraints set is timed wrongly until the parasitics are
# read again.
read_parasitics

# Annotation. Drivers of nets without loads (spare adder outputs, unused SRAM
# bits) have nothing to annotate.
proc loaded {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

set annotation [capture {
  report_parasitic_annotation -report_unannotated
}]
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "unannotated"} {
      if {[loaded [sta::find_pin $name]]} {
        lappend unannotated $name
      }
    } elseif {$section eq "partial"} {
      lappend partial $name
    } else {
      error "flat timing can't run: unread annotation line '$line'"
    }
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    # an unannotated load of the driver above
  } elseif {$line ne ""} {
    error "flat timing can't run: unread annotation line '$line'"
  }
}
if {$section ne "partial"} {
  error "flat timing can't run: the annotation report has no partial section"
}

# Constraint checks, one kind at a time
set check_counts {}
set check_items {}
foreach kind {unconstrained_endpoints no_clock loops multiple_clock generated_clocks no_input_delay no_output_delay} {
  set text [capture {
    check_setup -verbose -$kind
  }]
  set items [regexp -all -inline -line {^  (\S.*)$} $text]
  set items [lmap {line item} $items {set item}]
  if {[string trim $text] ne "" && ![llength $items]} {
    error "flat timing can't run: unread check_setup -$kind report '$text'"
  }
  dict set check_counts $kind [llength $items]
  dict set check_items $kind $items
}

# Slack
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]

proc path_list {ends} {
  set lines {}
  foreach end $ends {
    lappend lines [format "%9.1f  %-48s %s" [sta::time_sta_ui [$end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  return $lines
}

# The 20 worst paths of a search, reported in full to a file and returned as
# lines of slack, startpoint and endpoint. The next search frees its path
# ends, so nothing keeps them.
proc worst_paths {path title args} {
  set ends [lrange [find_timing_paths {*}$args -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
  if {![llength $ends]} {
    error "flat timing can't run: no path is timed for the $title"
  }
  set options {-format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1}
  sta::parse_report_path_options worst_paths options full 0
  set text [capture {
    sta::report_path_ends $ends
  }]
  set lines [path_list $ends]
  set file [open $path a]
  puts $file "$title\n"
  puts $file [format "%9s  %-48s %s" slack startpoint endpoint]
  puts $file [join $lines \n]
  puts $file "\n$text"
  close $file
  return $lines
}

set setup_paths [worst_paths $out/worst_paths.rpt "20 worst setup paths" -path_delay max]
set hold_paths [worst_paths $out/worst_paths.rpt "20 worst hold paths" -path_delay min]

# Slice pins of every instance, the clock pin aside
set slice_pins {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    if {[get_name $pin] ne "clk"} {
      lappend slice_pins $pin
    }
  }
}
set boundary_setup_paths [worst_paths $out/boundary_paths.rpt "20 worst setup paths through a slice pin" \
                            -through $slice_pins -path_delay max]
set boundary_hold_paths [worst_paths $out/boundary_paths.rpt "20 worst hold paths through a slice pin" \
                           -through $slice_pins -path_delay min]

# Mean clock arrival at the rising-edge registers of each instance and of
# the spine, midway between early and late, as the port budgets count it
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner ni $instances} {
    set owner spine
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late ne "-INF" && $early ne "INF"} {
    dict lappend arrivals $owner [expr {($late + $early) / 2.0}]
  }
}

# Per pin: the worst slack of the paths through it, and the data times on
# the slice's side of it. For an input these are the latest and earliest
# arrival at the slice's first cells; for an output, the setup and hold
# required times at the slice's last cell, as the spine's loads set them.
# Both sides thus count the wire inside the slice between the pin and that
# cell against the spine.
proc times {pins property reduce} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {![string match *INF $value]} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    return "-"
  }
  format %.1f [tcl::mathfunc::$reduce {*}$values]
}

proc worst {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string match *INF $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return "-"
  }
  format %.1f [tcl::mathfunc::min {*}$values]
}

# Setup and hold required time at a driver through each of its loads
proc required_via {driver loads side} {
  set values {}
  foreach load $loads {
    foreach edge {rise fall} {
      set slack [get_property $load slack_${side}_$edge]
      set arrival [get_property $driver arrival_${side}_$edge]
      if {[string match *INF $slack] || [string match *INF $arrival]} {
        continue
      }
      if {$side eq "max"} {
        lappend values [expr {$arrival + $slack}]
      } else {
        lappend values [expr {$arrival - $slack}]
      }
    }
  }
  if {![llength $values]} {
    return "-"
  }
  format %.1f [tcl::mathfunc::[expr {$side eq "max" ? "min" : "max"}] {*}$values]
}

set table [open $out/pins.tsv w]
puts $table "# Written by flow/flat_timing.tcl: $mode mode, $corner corner; times in ps, '-' where no path is timed"
puts $table [join {instance pin direction setup_slack hold_slack late_time early_time edge_pins} \t]
foreach pin $slice_pins {
  set instance [get_full_name [$pin instance]]
  set direction [get_property $pin direction]
  set inside {}
  set outside {}
  set net [$pin net]
  if {$net ne "NULL"} {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf]} {
        continue
      }
      if {[string first $instance/ [get_full_name $other]] == 0} {
        lappend inside $other
      } else {
        lappend outside $other
      }
    }
    $connected finish
  }
  if {$direction eq "input"} {
    set edge_pins [lmap other $inside {if {[$other is_load]} {set other} continue}]
    set setup [worst $edge_pins slack_max]
    set hold [worst $edge_pins slack_min]
    set late [times $edge_pins arrival_max max]
    set early [times $edge_pins arrival_min min]
  } elseif {$direction eq "output"} {
    set drivers [lmap other $inside {if {[$other is_driver]} {set other} continue}]
    set loads [lmap other $outside {if {[$other is_load]} {set other} continue}]
    if {[llength $drivers] != 1} {
      error "flat timing can't run: [get_full_name $pin] has [llength $drivers] drivers inside the slice"
    }
    set edge_pins $drivers
    set setup [worst $loads slack_max]
    set hold [worst $loads slack_min]
    set late [required_via [lindex $drivers 0] $loads max]
    set early [required_via [lindex $drivers 0] $loads min]
  } else {
    error "flat timing can't run: [get_full_name $pin] is $direction"
  }
  if {![llength $edge_pins]} {
    set edge_pins NULL
  }
  puts $table [join [list $instance [get_name $pin] $direction $setup $hold $late $early \
    [join [lmap other $edge_pins {get_full_name $other}] ,]] \t]
}
close $table

# Verdict: a run that could not be judged fails like one that misses
set faults {}
if {[llength $spef_warnings]} {
  lappend faults "[llength $spef_warnings] warnings reading the parasitics"
}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] loaded nets without parasitics"
}
if {[llength $partial]} {
  lappend faults "[llength $partial] nets with parasitics missing on some loads"
}
foreach kind {unconstrained_endpoints no_clock loops multiple_clock generated_clocks} {
  if {[dict get $check_counts $kind]} {
    lappend faults "check_setup -$kind: [dict get $check_counts $kind]"
  }
}
if {$setup_worst < 0} {
  lappend faults [format "setup misses by %.1f ps" [expr {-$setup_worst}]]
}
if {$hold_worst < 0} {
  lappend faults [format "hold misses by %.1f ps" [expr {-$hold_worst}]]
}

set summary [open $out/summary.txt w]
puts $summary "# Written by flow/flat_timing.tcl"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "top_netlist $top_netlist"
puts $summary "slice_netlist $slice_netlist"
puts $summary "top_parasitics $top_spef"
puts $summary "slice_parasitics $slice_spef"
puts $summary "constraints $sdc"
puts $summary "instances $instances"
puts $summary [format "setup_worst_ps %.1f" $setup_worst]
puts $summary [format "setup_total_negative_ps %.1f" $setup_total]
puts $summary [format "hold_worst_ps %.1f" $hold_worst]
puts $summary [format "hold_total_negative_ps %.1f" $hold_total]
puts $summary "spef_warnings [llength $spef_warnings]"
puts $summary "unannotated_loaded_nets [llength $unannotated]"
puts $summary "partially_annotated_nets [llength $partial]"
dict for {kind count} $check_counts {
  puts $summary "check_setup_$kind $count"
}
dict for {owner values} $arrivals {
  puts $summary [format "clock_arrival_ps %s %.1f %d" $owner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [llength $values]]
}
foreach line $setup_paths {
  puts $summary "setup_path $line"
}
foreach line $hold_paths {
  puts $summary "hold_path $line"
}
foreach line $boundary_setup_paths {
  puts $summary "boundary_setup_path $line"
}
foreach line $boundary_hold_paths {
  puts $summary "boundary_hold_path $line"
}
foreach line $spef_warnings {
  puts $summary "spef_warning $line"
}
foreach name [concat $unannotated $partial] {
  puts $summary "unannotated $name"
}
dict for {kind items} $check_items {
  foreach item $items {
    puts $summary "check_setup_item $kind $item"
  }
}
foreach fault $faults {
  puts $summary "fault $fault"
}
puts $summary "verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]"
close $summary

puts [format "flat %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup_worst $hold_worst]
if {[llength $faults]} {
  error "flat timing $mode $corner fails: [join $faults {; }]"
}
puts "flat timing $mode $corner passes"
