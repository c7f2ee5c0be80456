# Each SRAM's clock at the routed slice, at SS and FF: arrival and transition
# at its clk pin, against the registers' mean arrival. It runs as a stage of
# flow/Makefile on final.odb with the router's extraction.
source flow/timing.tcl
source flow/corners.tcl
read_db $::env(LEVEL_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(LEVEL_DIR)/final.spef
functional_mode
read_spef $::env(LEVEL_DIR)/final.spef

proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
  if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no clk arrival at [get_full_name $pin]"
}

# The clk pin's transition, from a path that the pin clocks
proc transition {cell scene} {
  with_output_to_variable text [list report_checks -path_delay min -scenes $scene \
    -through [get_pins -of_objects $cell -filter "name == ce_in"] -format full_clock_expanded -fields {slew} -digits 1]
  foreach line [split $text \n] {
    if {[string match "*/clk (*" $line]} {
      return [lindex [regexp -all -inline {\S+} $line] 0]
    }
  }
  error "no path clocked at [get_full_name $cell]"
}

set means {}
foreach scene {slow fast} {
  set times {}
  foreach pin [all_registers -clock clk -clock_pins -rise_clock clk] {
    if {[string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} {
      lappend times [arrival $pin $scene]
    }
  }
  lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set memories [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $memories] == 0} {
  error "no SRAM in $::env(DESIGN_NAME)"
}
set report [open $::env(LEVEL_DIR)/final_memory_clocks.rpt w]
puts $report "SRAM clocks of $::env(DESIGN_NAME) at final, written by flow/memory_clocks.tcl (ps)"
puts $report [format "registers' mean arrival: SS %.1f, FF %.1f" {*}$means]
puts $report [format "%-46s %8s %8s %8s %8s %8s %8s" SRAM "arr SS" "ahead" "slew SS" "arr FF" "ahead" "slew FF"]
foreach cell $memories {
  set pin [get_pins -of_objects $cell -filter "name == clk"]
  set ss [arrival $pin slow]
  set ff [arrival $pin fast]
  puts $report [format "%-46s %8.1f %8.1f %8s %8.1f %8.1f %8s" [get_full_name $cell] $ss \
    [expr {[lindex $means 0] - $ss}] [transition $cell slow] $ff [expr {[lindex $means 1] - $ff}] [transition $cell fast]]
}
close $report
