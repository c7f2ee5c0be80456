# Worst paths by class at one layout stage, functional mode: setup at the
# slow corner, hold at the fast one, and the clock arrivals at the registers.
# It runs as a stage of flow/Makefile, with CLASS_STAGE naming the database:
#   make -f flow/Makefile stage LEVEL=bimini_slice SCRIPT=flow/class_paths.tcl \
#     LOG=build/bimini_slice/cts_classes.log CLASS_STAGE=cts
source flow/timing.tcl
source flow/corners.tcl
set stage $::env(CLASS_STAGE)
read_db $::env(LEVEL_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# Parasitics as each stage's own report takes them; before the tree the
# clocks are ideal
switch $stage {
  place {
    unset -nocomplain ::env(SCAN_EN_FREE)
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -placement
  }
  cts -
  groute {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    functional_mode
    estimate_parasitics [expr {$stage eq "cts" ? "-placement" : "-global_routing"}]
  }
  final {
    read_spef $::env(LEVEL_DIR)/final.spef
    functional_mode
    read_spef $::env(LEVEL_DIR)/final.spef
  }
  default {
    error "CLASS_STAGE: place, cts, groute or final, not $stage"
  }
}

# Registers by clock, kit cells only; macros and slices apart
proc kit_registers {clock} {
  set cells {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
      lappend cells $cell
    }
  }
  return $cells
}
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [get_cells [$inst getName]]
  }
}
set core [kit_registers clk]

# name, then the path options of each class
if {$::env(DESIGN_NAME) eq "bimini_slice"} {
  set classes [list \
    "slice: register to register" [list -from $core -to $core] \
    "slice: register to SRAM" [list -from $core -to $blocks] \
    "slice: SRAM to register" [list -from $blocks -to $core] \
    "slice: input pins (budgets)" [list -from [all_inputs -no_clocks] -to $core] \
    "slice: output pins (budgets)" [list -from $core -to [all_outputs]]]
} else {
  set port [kit_registers reg_clk]
  set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
  set register_out [get_ports {reg_ack reg_rdata*}]
  set core_in [get_ports {feat_valid feat_data* hyp_in_valid hyp_in_data* hyp_out_ready scan_in*}]
  set core_out [get_ports {feat_ready hyp_in_ready hyp_out_valid hyp_out_data* irq scan_out*}]
  set classes [list \
    "spine: register to register" [list -from $core -to $core] \
    "link: spine to slice pins" [list -from $core -to $blocks] \
    "link: slice pins to spine" [list -from $blocks -to $core] \
    "top ports: inputs" [list -from $core_in] \
    "top ports: outputs" [list -to $core_out] \
    "top ports: reset release" [list -from [get_ports {rst_n reg_rst_n}]] \
    "register port: reg_clk inside" [list -from $port -to $port] \
    "register port: ports" [list -from $register_in] \
    "register port: ports out" [list -to $register_out] \
    "crossing: reg_clk to clk" [list -from $port -to $core] \
    "crossing: clk to reg_clk" [list -from $core -to $port]]
}

set report [open $::env(LEVEL_DIR)/${stage}_classes.rpt w]
set paths $::env(LEVEL_DIR)/${stage}_class_paths.rpt
file delete $paths
puts $report "$::env(DESIGN_NAME) at $stage, clk [sta::format_time [[get_clocks clk] period] 0] ps"
puts $report ""
puts $report [format "%-32s %-5s %-4s %9s %10s %6s %6s  %s" class check side worst total failing ends "worst path"]
foreach {name options} $classes {
  foreach side {max min} scene {slow fast} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                -endpoint_path_count 1 -sort_by_slack {*}$options]
    set count 0
    set failing 0
    set total 0.0
    foreach end $ends {
      # Path delays between the clocks hold no hold check
      if {$side eq "min" && [$end is_path_delay]} {
        continue
      }
      set slack [$end slack]
      if {$count == 0} {
        set worst $end
      }
      incr count
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
    }
    if {$count == 0} {
      puts $report [format "%-32s %-5s %-4s %9s" $name $check $scene "none"]
      continue
    }
    puts $report [format "%-32s %-5s %-4s %9s %10s %6d %6d  %s -> %s" $name $check $scene \
      [sta::format_time [$worst slack] 1] [sta::format_time $total 1] $failing $count \
      [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene \
      -format full_clock_expanded -fields {fanout cap slew} {*}$options]
    set file [open $paths a]
    puts $file "== $name, $check at $scene\n$text"
    close $file
  }
}

# Clock arrivals at the kit's registers, midway between early and late, and
# at the macros' clock pins (SRAMs, or the slices' pins at the top)
proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
  if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
puts $report ""
if {$stage ne "place"} {
  foreach scene {slow fast} {
    foreach {what pins} [list registers [all_registers -clock clk -clock_pins -rise_clock clk] \
                           macros [get_pins -of_objects $blocks -filter "name == clk"]] {
      set times {}
      foreach pin $pins {
        if {$what eq "registers" && ![string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} {
          continue
        }
        set time [arrival $pin $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {[llength $times] == 0} {
        continue
      }
      set times [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $report [format "clk at %-9s %-4s: %5d pins, min %6.1f mean %6.1f max %6.1f spread %6.1f ps" \
        $what $scene [llength $times] [lindex $times 0] $mean [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }
}

# Cells, area and SLVT share of the level's own cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
lassign [placed_area] cell_area utilization
puts $report [format "cells %d, SLVT %d (%.1f%%), cell area %.1f um2, utilization %.1f%%" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $cell_area $utilization]
close $report
