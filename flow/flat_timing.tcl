# Flat timing of the top with the slice netlist and parasitics in every instance, one mode and corner a session

set start [clock milliseconds]

proc fail {message} {
  error "flat timing can't run: $message"
}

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
    fail "$path is missing or empty"
  }
  return $path
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set slice $::env(FLAT_SLICE)
set expected_instances [lsort $::env(FLAT_INSTANCES)]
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
set memory_names [lmap cell $memory_cells {get_name $cell}]
if {![llength $memory_cells]} {
  fail "no SRAM cells were read"
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  fail "the time unit is not 1 ps"
}

# Both levels, linked at the top. Filler and tap cells have no Liberty and
# become empty black boxes; one with pins is a cell without timing.
read_verilog $slice_netlist
read_verilog $top_netlist
set link_messages [capture {
  link_design $top
}]
puts -nonewline $link_messages
foreach {line module} [regexp -all -inline -line {module (\S+) not found\. Creating black box} $link_messages] {
  set cells [get_cells -hierarchical -filter "ref_name == $module" *]
  if {[llength [get_pins -of_objects [lindex $cells 0]]]} {
    fail "$module has neither Liberty nor a netlist, and its instances have pins"
  }
}

set instances {}
foreach instance [get_cells -filter "ref_name == $slice" *] {
  set children [$instance child_iterator]
  set linked [$children has_next]
  $children finish
  if {!$linked} {
    fail "[get_full_name $instance] holds no netlist of $slice"
  }
  lappend instances [get_full_name $instance]
}
set instances [lsort $instances]
if {$instances ne $expected_instances} {
  fail "$top holds the instances {$instances} of $slice, not {$expected_instances}"
}

# Parasitics of the top, and the slice's within each instance. Any warning
# (a name that the netlist lacks) stops the run.
proc read_parasitics {files} {
  foreach {path file} $files {
    if {[catch {
      capture {
        if {$path eq ""} {
          read_spef $file
        } else {
          read_spef -path $path $file
        }
      }
    } messages]} {
      fail "$file does not read: $messages"
    }
    set warnings [lsearch -all -inline -regexp [split $messages \n] {^Warning}]
    if {[llength $warnings]} {
      fail "[llength $warnings] warnings reading $file, the first: [lindex $warnings 0]"
    }
  }
}
set parasitics [list {} $top_spef]
foreach instance $instances {
  lappend parasitics $instance $slice_spef
}
read_parasitics $parasitics

# Constraints of the top, with the tree built. Functional mode holds scan_en
# low, as sign-off reads it. The SDC's budgets count from the mean clock
# arrival, which it measures on the parasitics just read.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The kit's clock gate has no rising clock arc once its test enable is held
# high, so in shift mode the timer would leave every register behind a gate
# unclocked. scan_en is freed again there, which times the functional paths
# at the shift clock as well. It stays high all through shift, as the shift
# constraints' case analysis says, so no path from it is timed, and the
# scan-enable pins that it alone drives are counted apart from other
# unconstrained endpoints (the floorplan check traces that tree).
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# The SRAMs have only a typical view, which sign-off derates by 10%
set_timing_derate -cell_delay -early 0.90 $memory_cells
set_timing_derate -cell_delay -late 1.10 $memory_cells

# The top's output loads, which the SDC sets, are timed wrongly until the
# parasitics are read again. The nets that cross a slice's edge join their
# two parts only when both levels are read.
read_parasitics $parasitics

# Every loaded net annotated, in full. Drivers of nets without loads (spare
# adder outputs, unused SRAM bits) have nothing to annotate.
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
set counts {}
set found {unannotated {} partial {}}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    dict lappend found $section $name
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    # an unannotated load of the driver above
  } elseif {$line ne ""} {
    fail "unread annotation line '$line'"
  }
}
foreach section {unannotated partial} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $found $section]]} {
    fail "the annotation report lists its $section drivers incompletely"
  }
}
set unannotated {}
foreach name [dict get $found unannotated] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "the annotation report names $name, which the netlist lacks"
  }
  if {[loaded $pin]} {
    lappend unannotated $name
  }
}
set partial [dict get $found partial]
if {[llength $unannotated] || [llength $partial]} {
  set file [open $out/unannotated.txt w]
  puts $file [join [concat $unannotated $partial] \n]
  close $file
  fail "[llength $unannotated] loaded nets without parasitics and [llength $partial] with some loads\
    unannotated, the first: [lindex [concat $unannotated $partial] 0] (all in $out/unannotated.txt)"
}

# Constraint checks, one kind at a time: a count line, then one line an item
set check_counts {}
set check_items {}
set scan_enable_pins {}
foreach kind {unconstrained_endpoints no_clock loops multiple_clock generated_clocks no_input_delay no_output_delay} {
  set text [capture {
    check_setup -verbose -$kind
  }]
  set count 0
  set items {}
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> count]} {
      continue
    }
    if {[regexp {^  (\S.*)$} $line -> item]} {
      lappend items $item
    } elseif {$line ne ""} {
      fail "unread check_setup -$kind line '$line'"
    }
  }
  if {$count != [llength $items]} {
    fail "check_setup -$kind counts $count items and lists [llength $items]"
  }
  if {$mode eq "shift" && $kind eq "unconstrained_endpoints"} {
    set scan_enable_pins [lsearch -all -inline -glob $items */SE]
    set items [lsearch -all -inline -not -glob $items */SE]
    set count [llength $items]
  }
  dict set check_counts $kind $count
  dict set check_items $kind $items
}

# The 20 worst paths of a search, reported in full to a file and returned as
# lines of slack, startpoint and endpoint. The next search frees its path
# ends, so nothing keeps them.
proc worst_paths {path title args} {
  set ends [lrange [find_timing_paths {*}$args -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
  if {![llength $ends]} {
    fail "no path is timed for the $title"
  }
  set lines [lmap end $ends {
    format "%9.1f  %-48s %s" [sta::time_sta_ui [$end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }]
  set options {-format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1}
  sta::parse_report_path_options worst_paths options full 0
  set text [capture {
    sta::report_path_ends $ends
  }]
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
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]

# Every hold end with its slack and startpoint, where FLAT_HOLD_ENDS names a
# file for them (flow/hold_difference.py reads it)
if {[info exists ::env(FLAT_HOLD_ENDS)]} {
  set ends_file [open $::env(FLAT_HOLD_ENDS) w]
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
      continue
    }
    puts $ends_file [join [list [get_full_name [get_property $end endpoint]] \
      [format %.2f [sta::time_sta_ui [$end slack]]] [get_full_name [get_property $end startpoint]]] \t]
  }
  close $ends_file
}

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

# Mean clock arrival of each instance and of the spine, as the SDC's
# at_mean_arrival counts it: rising-edge registers, midway between early and
# late, without SRAMs and clock gates. A register that the rising edge does
# not reach is left out, as there, and counted: its paths are not timed.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set cell [$pin instance]
  if {[get_name [$cell cell]] in $memory_names} {
    continue
  }
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
    continue
  }
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner ni $instances} {
    set owner spine
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[string match *INF $late] || [string match *INF $early]} {
    dict lappend unclocked $owner [get_full_name $pin]
    continue
  }
  dict lappend arrivals $owner [expr {($late + $early) / 2.0}]
}
foreach owner [concat spine $instances] {
  if {![dict exists $arrivals $owner]} {
    fail "no register of $owner has a clock arrival"
  }
}
set file [open $out/unclocked.txt w]
dict for {owner pins} $unclocked {
  puts $file [join $pins \n]
}
close $file

# Pin times, edge by edge, where the pin has a path
proc pin_values {pins property} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {![string match *INF $value]} {
        lappend values $edge $pin $value
      }
    }
  }
  return $values
}

proc extreme {values reduce} {
  if {![llength $values]} {
    return "-"
  }
  format %.1f [tcl::mathfunc::$reduce {*}[lmap {edge pin value} $values {set value}]]
}

# Setup (max) or hold (min) required time at a slice output's driver: the
# driver's arrival, plus or minus the slack at each load, edge by edge
proc required {driver loads side} {
  set at_driver {}
  foreach {edge pin arrival} [pin_values [list $driver] arrival_$side] {
    dict set at_driver $edge $arrival
  }
  set values {}
  foreach {edge load slack} [pin_values $loads slack_$side] {
    if {[dict exists $at_driver $edge]} {
      set arrival [dict get $at_driver $edge]
      lappend values $edge $load [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  extreme $values [expr {$side eq "max" ? "min" : "max"}]
}

proc clock_names {pins} {
  set names {}
  foreach pin $pins {
    foreach clock [get_property $pin clock_domains] {
      lappend names [get_name $clock]
    }
  }
  set names [lsort -unique $names]
  expr {[llength $names] ? [join $names ,] : "-"}
}

# Per slice pin: the worst slack of the paths through it, the clocks of its
# data, and the data times on the slice's side of it. For an input these are
# the latest and earliest arrival at the slice's first cells; for an output,
# the setup and hold required times at the slice's last cell, as the spine's
# loads set them. Both count the wire inside the slice against the spine.
set table [open $out/pins.tsv w]
puts $table "# Written by flow/flat_timing.tcl: $mode mode, $corner corner; times in ps, '-' where no path is timed"
puts $table [join {instance pin direction clocks setup_slack hold_slack late_time early_time edge_pins} \t]
set timed 0
foreach pin $slice_pins {
  set instance [get_full_name [$pin instance]]
  set direction [get_property $pin direction]
  # Leaf pins on the net inside the instance, and on the net outside it
  set inside {}
  set inner [[$pin term] net]
  if {$inner ne "NULL"} {
    set pins [$inner pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_leaf]} {
        lappend inside $other
      }
    }
    $pins finish
  }
  set outside {}
  set outer [$pin net]
  if {$outer ne "NULL"} {
    set pins [$outer connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_leaf] && $other ni $inside} {
        lappend outside $other
      }
    }
    $pins finish
  }
  if {$direction eq "input"} {
    # An input bit that the slice leaves unread has no cell behind it
    set edge_pins [lmap other $inside {if {[$other is_load]} {set other} continue}]
    set slack_pins $edge_pins
    set late [extreme [pin_values $edge_pins arrival_max] max]
    set early [extreme [pin_values $edge_pins arrival_min] min]
  } elseif {$direction eq "output"} {
    set edge_pins [lmap other $inside {if {[$other is_driver]} {set other} continue}]
    if {[llength $edge_pins] != 1} {
      fail "[get_full_name $pin] has [llength $edge_pins] drivers inside the slice"
    }
    set slack_pins [lmap other $outside {if {[$other is_load]} {set other} continue}]
    set late [required [lindex $edge_pins 0] $slack_pins max]
    set early [required [lindex $edge_pins 0] $slack_pins min]
  } else {
    fail "[get_full_name $pin] is $direction"
  }
  set setup [extreme [pin_values $slack_pins slack_max] min]
  set hold [extreme [pin_values $slack_pins slack_min] min]
  if {$setup ne "-"} {
    incr timed
  }
  set edge_names [join [lmap other $edge_pins {get_full_name $other}] ,]
  puts $table [join [list $instance [get_name $pin] $direction [clock_names $slack_pins] $setup $hold $late $early \
    [expr {$edge_names eq "" ? "-" : $edge_names}]] \t]
}
close $table
if {!$timed} {
  fail "no path through a slice pin is timed"
}

# Verdict: slack at the corner and a clean check_setup
set faults {}
foreach kind {unconstrained_endpoints no_clock loops multiple_clock generated_clocks} {
  if {[dict get $check_counts $kind]} {
    lappend faults "check_setup -$kind: [dict get $check_counts $kind]"
  }
}
if {[dict size $unclocked]} {
  lappend faults "[llength [concat {*}[dict values $unclocked]]] registers get no rising edge of clk\
    ([join [lmap {owner pins} $unclocked {format "%s %d" $owner [llength $pins]}] {, }]), listed in unclocked.txt"
}
if {$setup_worst < 0} {
  lappend faults [format "setup misses by %.1f ps" [expr {-$setup_worst}]]
}
if {$hold_worst < 0} {
  lappend faults [format "hold misses by %.1f ps" [expr {-$hold_worst}]]
}
set seconds [expr {([clock milliseconds] - $start) / 1000}]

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
puts $summary "scan_enable_pins_held [llength $scan_enable_pins]"
dict for {kind count} $check_counts {
  puts $summary "check_setup_$kind $count"
}
foreach owner [concat spine $instances] {
  set values [dict get $arrivals $owner]
  puts $summary [format "clock_arrival_ps %s %.1f %d" $owner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [llength $values]]
}
puts $summary "unclocked_registers [llength [concat {*}[dict values $unclocked]]]"
foreach {key lines} [list setup_path $setup_paths hold_path $hold_paths \
                       boundary_setup_path $boundary_setup_paths boundary_hold_path $boundary_hold_paths] {
  foreach line $lines {
    puts $summary "$key $line"
  }
}
dict for {kind items} $check_items {
  foreach item $items {
    puts $summary "check_setup_item $kind $item"
  }
}
foreach fault $faults {
  puts $summary "fault $fault"
}
puts $summary "run_time_s $seconds"
puts $summary "verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]"
close $summary

puts [format "flat %s %s: setup %.1f ps, hold %.1f ps, %d s" $mode $corner $setup_worst $hold_worst $seconds]
if {[llength $faults]} {
  error "flat timing $mode $corner fails: [join $faults {; }]"
}
puts "flat timing $mode $corner passes"
