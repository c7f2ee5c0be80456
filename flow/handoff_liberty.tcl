# Each handed-off Liberty view read back into the timer: its cell, pins and
# timing arcs, one file of facts a view

proc fail {message} {
  error "Liberty read-back can't run: $message"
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

proc write_port {file port} {
  if {[$port has_members]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      write_port $file [$members next]
    }
    $members finish
  } else {
    puts $file "pin [$port name] [get_property $port direction]"
  }
}

foreach path $::env(HANDOFF_LIBERTY_FILES) {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  set before [lmap lib [get_libs -quiet *] {get_name $lib}]
  # Any warning stops the read-back
  set messages [capture {
    read_liberty $path
  }]
  set warnings [lsearch -all -inline -regexp [split $messages \n] {^Warning}]
  if {[llength $warnings]} {
    fail "[llength $warnings] warnings reading $path, the first: [lindex $warnings 0]"
  }
  set libraries [lmap lib [get_libs -quiet *] {
    if {[get_name $lib] in $before} continue
    get_name $lib
  }]
  if {[llength $libraries] != 1} {
    fail "$path adds [llength $libraries] libraries"
  }
  set library [lindex $libraries 0]
  set cells [get_lib_cells -quiet $library/*]

  set file [open $::env(HANDOFF_WORK)/[file rootname [file tail $path]].facts w]
  puts $file "# Written by flow/handoff_liberty.tcl from $path"
  puts $file "library $library"
  foreach cell $cells {
    puts $file "cell [get_name $cell]"
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      write_port $file [$ports next]
    }
    $ports finish
    # A check on one pin, such as its pulse width, has no from pin
    foreach arcs [$cell timing_arc_sets] {
      set ends [lmap port [list [$arcs from] [$arcs to]] {
        expr {$port eq "NULL" ? "-" : [$port name]}
      }]
      puts $file "arc [join $ends] [string map {{ } _} [$arcs role]]"
    }
  }
  close $file
  puts "$path: library $library, [llength $cells] cells"
}
