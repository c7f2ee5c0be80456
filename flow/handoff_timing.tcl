# The top's handed-off netlist, parasitics and constraints, timed with the
# slices as their Liberty views, at one corner in functional mode
set start [clock milliseconds]

proc fail {message} {
  error "handoff timing can't run: $message"
}

# What a script prints, with its errors passed on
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

set corner $::env(HANDOFF_CORNER)
set top $::env(HANDOFF_TOP)
set slice $::env(HANDOFF_SLICE)
set out $::env(HANDOFF_OUT)
file delete -force $out
sta::set_thread_count $::env(HANDOFF_THREADS)

# Cell libraries first, since the first file read sets the time unit (ps)
foreach lib $::env(HANDOFF_CELL_LIBERTY) {
  read_liberty [input_file $lib]
}
set slice_liberty [input_file $::env(HANDOFF_SLICE_LIBERTY)]
read_liberty $slice_liberty
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  fail "the time unit is not 1 ps"
}

# Filler and tap cells have no Liberty and become empty black boxes; one
# with pins would be a cell without timing.
read_verilog [input_file $::env(HANDOFF_NETLIST)]
set link_messages [capture {
  link_design $top
}]
puts -nonewline $link_messages
foreach {line module} [regexp -all -inline -line {module (\S+) not found\. Creating black box} $link_messages] {
  set cells [get_cells -filter "ref_name == $module" *]
  if {[llength [get_pins -of_objects [lindex $cells 0]]]} {
    fail "$module has no Liberty, and its instances have pins"
  }
}
set instances [get_cells -filter "ref_name == $slice" *]
if {![llength $instances]} {
  fail "$top holds no instance of $slice"
}
foreach instance $instances {
  if {[get_name [get_lib_cells -of_objects $instance]] ne $slice} {
    fail "[get_full_name $instance] is not linked to the Liberty view of $slice"
  }
}

# Parasitics, read again after the constraints for the output loads that
# they set; a warning (a name that the netlist lacks) stops the run
proc read_parasitics {file} {
  set messages [capture {
    read_spef $file
  }]
  set warnings [lsearch -all -inline -regexp [split $messages \n] {^Warning}]
  if {[llength $warnings]} {
    fail "[llength $warnings] warnings reading $file, the first: [lindex $warnings 0]"
  }
}
set spef [input_file $::env(HANDOFF_SPEF)]
read_parasitics $spef

# Functional mode with scan_en low and the tree built, as flat timing reads it
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc [input_file $::env(HANDOFF_SDC)]
set_propagated_clock [all_clocks]
read_parasitics $spef

# Worst slack of a search, with the path's ends, or a dash where none is timed
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {- - -}
  }
  set end [lindex $ends 0]
  list [format %.1f [sta::time_sta_ui [$end slack]]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Slice pins, the clock and scan aside: paths end at the inputs' checks and
# start at the clock to output arcs. The views keep the scan pins' arcs with
# scan_en free, but scan_en low leaves flat timing no path through them.
set slice_inputs {}
set slice_outputs {}
foreach instance $instances {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_name $pin] eq "clk" || [string match scan_* [get_name $pin]]} {
      continue
    }
    switch [get_property $pin direction] {
      input {lappend slice_inputs $pin}
      output {lappend slice_outputs $pin}
    }
  }
}

set file [open $out w]
puts $file "# Written by flow/handoff_timing.tcl: slack in ps, start and end of the worst path"
puts $file "corner $corner"
puts $file "slice_liberty $slice_liberty"
foreach side {max min} check {setup hold} {
  set whole [worst -path_delay $side]
  if {[lindex $whole 0] eq "-"} {
    fail "no $check path is timed"
  }
  puts $file "${check}_worst $whole"
  set into [worst -path_delay $side -to $slice_inputs]
  set from [worst -path_delay $side -through $slice_outputs]
  foreach candidate [list $into $from] {
    if {[lindex $candidate 0] eq "-"} {
      fail "no $check path to or from a slice pin is timed"
    }
  }
  puts $file "${check}_slice_worst [expr {[lindex $into 0] <= [lindex $from 0] ? $into : $from}]"
}
puts $file "run_time_s [expr {([clock milliseconds] - $start) / 1000}]"
close $file
puts "handoff timing $corner written to $out"
