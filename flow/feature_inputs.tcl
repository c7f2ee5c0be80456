# The feature stream's valid into the feed's walk registers at the routed top:
# what clocking those registers later would gain on feat_valid and cost on
# their hold at FF and on the paths that they launch, feat_ready among them.
# It runs as a stage of flow/Makefile:
#   make -f flow/Makefile stage LEVEL=bimini_top SCRIPT=flow/feature_inputs.tcl \
#     LOG=build/bimini_top/final_feature_inputs.log
source flow/timing.tcl
source flow/corners.tcl
read_db $::env(LEVEL_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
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

proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  sta::format_time [[lindex $ends 0] slack] 1
}

# Walk registers that feat_valid reaches
set registers {}
foreach end [find_timing_paths -path_delay max -scenes slow -from [get_ports feat_valid] \
               -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [$end endpoint]
  set cell [get_cells -of_objects $pin]
  if {[lsearch -exact $registers [get_full_name $cell]] < 0} {
    lappend registers [get_full_name $cell]
  }
}
if {[llength $registers] == 0} {
  error "feat_valid reaches no register"
}

# Mean arrival at the spine's registers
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

set report [open $::env(LEVEL_DIR)/final_feature_inputs.rpt w]
puts $report "feat_valid into the feed's walk registers, $::env(DESIGN_NAME) final, written by flow/feature_inputs.tcl"
puts $report [format "spine registers' mean clock arrival: SS %.1f ps, FF %.1f ps" {*}$means]
puts $report ""
puts $report [format "%-48s %8s %8s %8s %9s %9s %9s" register "arr SS" "arr FF" "to mean" \
  "setup in" "hold FF" "setup out"]
set gain 1e9
set cost_hold 1e9
set cost_out 1e9
foreach name $registers {
  set cell [get_cells $name]
  set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  set data_pins [get_pins -of_objects $cell -filter "direction == input && !is_clock"]
  set ss [arrival $clock_pin slow]
  set ff [arrival $clock_pin fast]
  set setup_in [worst -path_delay max -scenes slow -from [get_ports feat_valid] -to $data_pins]
  set hold_in [worst -path_delay min -scenes fast -to $data_pins]
  set setup_out [worst -path_delay max -scenes slow -from $clock_pin]
  puts $report [format "%-48s %8.1f %8.1f %8.1f %9s %9s %9s" $name $ss $ff \
    [expr {[lindex $means 0] - $ss}] $setup_in $hold_in $setup_out]
  set gain [expr {min($gain, [lindex $means 0] - $ss)}]
  if {$hold_in ne ""} {
    set cost_hold [expr {min($cost_hold, $hold_in)}]
  }
  if {$setup_out ne ""} {
    set cost_out [expr {min($cost_out, $setup_out)}]
  }
}
puts $report ""
puts $report [format "feat_valid setup at SS: %s ps; feat_ready output setup at SS: %s ps, hold at FF: %s ps" \
  [worst -path_delay max -scenes slow -from [get_ports feat_valid]] \
  [worst -path_delay max -scenes slow -to [get_ports feat_ready]] \
  [worst -path_delay min -scenes fast -to [get_ports feat_ready]]]
puts $report [format "%d registers; clocked at the mean they would move by at least %.1f ps (SS); least hold at FF %.1f ps, least setup of the paths they launch %.1f ps" \
  [llength $registers] $gain $cost_hold $cost_out]
close $report
