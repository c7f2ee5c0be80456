# Worst setup and hold path to one output port of the top, timed with the slice's views
proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "port path can't run: $path is missing or empty"
  }
  return $path
}
foreach lib $::env(PORT_LIBERTY) {
  read_liberty [input_file $lib]
}
read_verilog [input_file $::env(PORT_NETLIST)]
link_design bimini_top
read_spef [input_file $::env(PORT_SPEF)]
read_sdc [input_file $::env(PORT_SDC)]
set port [get_ports $::env(PORT_NAME)]
if {[llength $port] != 1} {
  error "port path can't run: no port $::env(PORT_NAME)"
}
set out [open $::env(PORT_OUT) w]
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  if {[llength $ends] != 1} {
    error "port path can't run: no $check path to $::env(PORT_NAME)"
  }
  set end [lindex $ends 0]
  puts $out [format "%s_slack_ps %.1f" $check [sta::format_time [$end slack] 3]]
  puts $out [format "%s_startpoint %s" $check [get_full_name [get_property $end startpoint]]]
}
close $out
report_checks -to $port -path_delay min_max -fields {fanout cap slew} -format full_clock_expanded
