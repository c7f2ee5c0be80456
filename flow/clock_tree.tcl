# Clock tree, with the memories hung on the register tree
source flow/timing.tcl
source flow/corners.tcl
read_db $::env(LEVEL_DIR)/place.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_max_fanout $::env(MAX_FANOUT) [current_design]

# The platform prices clock wires at its average of all layers; the tree's
# wires run on M5, which has less than half of that resistance.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The tree builder would put the memories on a macro tree of their own and
# clock them well before the registers. Their clock pins come off the clock
# here and are hung on the register tree once it stands.
set db [ord::get_db]
set block [ord::get_db_block]
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# The clock gate that drives a memory's clock pin alone, if any
proc memory_gate {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[[$pin getInst] getName]: clock pin unconnected"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $::env(MEMORY_GATE_PATTERN) [[[$iterm getInst] getMaster] getName]]} {
      if {[llength [$net getITerms]] != 2} {
        error "[[$iterm getInst] getName]: the gate drives more than its memory"
      }
      return [$iterm getInst]
    }
  }
  return ""
}
set memory_clocks {}
foreach inst [$block getInsts] {
  set memory 0
  foreach pattern $::env(MEMORY_MASTERS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set memory 1
    }
  }
  if {!$memory} {
    continue
  }
  set pin [$inst findITerm $::env(MEMORY_CLOCK_PIN)]
  set place($pin) [pin_center $pin]
  # A gated memory keeps its gate: the gate's clock input comes off instead
  set gate [memory_gate $pin]
  if {$gate ne ""} {
    set place([$gate findITerm CLK]) $place($pin)
    set pin [$gate findITerm CLK]
  }
  lappend memory_clocks $pin
  $pin disconnect
}
puts "memory clock pins taken off the tree: [llength $memory_clocks]"

estimate_parasitics -placement
# The tree's cells, where the level names them
set tree_cells {}
if {[info exists ::env(CTS_BUFFERS)] && $::env(CTS_BUFFERS) ne ""} {
  set tree_cells [list -buf_list $::env(CTS_BUFFERS)]
}
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) {*}$tree_cells

# At the top the tree builder can leave the slices' clock pins, with the mean
# arrival of their models, tens of ps apart from the spine's registers; a
# round of evening out by skew alone brings them within the limit.
if {$::env(CTS_EVEN_OUT)} {
  repair_clock_tree -no_timing -judge_by skew -max_skew $::env(CTS_MAX_SKEW)
}

# The tree builder can leave the spine's registers tens of ps before the
# slices' at both corners. The spine's branch then takes slower flavors, a
# level at a time, while the gap between the spine's and the block's mean
# arrival shrinks, before hold repair pads the links against it.
if {[info exists ::env(SPINE_BALANCE)] && $::env(SPINE_BALANCE)} {
  source flow/spine_branch.tcl
  read_constraints
  estimate_parasitics -placement
  slow_spine_levels "clock tree"
}

# Each memory gets a driver of its own beside its clock pin, fed from the
# input of a buffer of the register tree above the memory's nearest leaf:
# its clock gate, made strong enough for the pin and fed by a buffer beside
# that tap, or else a buffer. The memory's 25 fF then sees about a leaf's
# delay, and the tree's own registers keep theirs.
# A leaf counts only if buffers alone lead back to the clock port. A leaf
# behind a clock gate would clock the memory with that gate's enable.
proc ungated {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::env(CLOCK_PORT)} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  if {![ungated [[$inst findITerm A] getNet]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ([string match DFF* $load] || [string match SDF* $load])} {
      lappend leaves [list $inst {*}[pin_center $output]]
      break
    }
  }
}
if {[llength $memory_clocks] > 0 && [llength $leaves] == 0} {
  error "no leaf buffer of the register tree found"
}
foreach pin $memory_clocks {
  lassign $place($pin) x y
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  # The memory's buffer is fed MEMORY_TAP_LEVELS levels above that leaf,
  # through ungated buffers alone, so that the memory is clocked ahead of
  # the registers around it (Bimini-SDE plan, Clocks and resets)
  set tap $nearest
  for {set level 0} {$level < $::env(MEMORY_TAP_LEVELS)} {incr level} {
    set driver ""
    foreach iterm [[[$tap findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set tap $driver
  }
  set memory [$pin getInst]
  if {[string match $::env(MEMORY_GATE_PATTERN) [[$memory getMaster] getName]]} {
    # A gate strong enough for the memory's pin takes the buffer's place
    # beside the pin, and a buffer of its own beside the tap drives the wire
    # to it. Hung on the tap's net itself, up to 47 um of wire slowed every
    # leaf below the tap and the registers there came 30 to 40 ps late; the
    # gate beside the tap gave the pin up to 131 ps of transition at SS
    # (development run r20)
    $memory swapMaster [$db findMaster $::env(MEMORY_GATE_MASTER)]
    [[$memory findITerm GCLK] getNet] setSigType CLOCK
    set name [string map {. _ \\ "" [ _ ] _} [$memory getName]]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(MEMORY_GATE_DRIVER)] clkbuf_memory_$name]
    [$buffer findITerm A] connect [[$tap findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_memory_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$tap getLocation] tap_x tap_y
    $buffer setLocation $tap_x $tap_y
    $buffer setPlacementStatus PLACED
    $memory setLocation $x $y
    $memory setPlacementStatus PLACED
  } else {
    set name [string map {. _ \\ "" [ _ ] _} [$memory getName]]
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_memory_$name]
    [$buffer findITerm A] connect [[$tap findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_memory_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts [format "%s on the input of %s, %d levels above the leaf %s %.1f um away" [$memory getName] \
    [$tap getName] $level [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
# In scan shift both clocks come from one tester clock, and chain 0 and the
# register crossings pass between them. The early clock's tree gets buffers
# at its root until its registers are clocked with the registers of the
# reference clock that they exchange data with, at the fast corner, where
# hold binds.
proc clock_pin_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}
proc crossing_arrival {early_clock reference} {
  set pins {}
  foreach {from to} [list $early_clock $reference $reference $early_clock] {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [expr {$to eq $reference ? [$path_end endpoint] : [$path_end startpoint]}]
      set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
      if {[llength $clock_pin]} {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {![dict size $pins]} {
    error "no register of $reference exchanges data with $early_clock"
  }
  set sum 0.0
  foreach pin [dict values $pins] {
    set sum [expr {$sum + [clock_pin_arrival $pin $reference]}]
  }
  list [dict size $pins] [expr {$sum / [dict size $pins]}]
}
if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) ne ""} {
  lassign $::env(CLOCK_BALANCE) early_clock reference
  read_constraints
  estimate_parasitics -placement
  lassign [crossing_arrival $early_clock $reference] partners target
  set port_net [[$block findBTerm $early_clock] getNet]
  set root_loads [$port_net getITerms]
  lassign [[[lindex $root_loads 0] getInst] getLocation] root_x root_y
  set tail [odb::dbNet_create $block clknet_balance_$early_clock]
  $tail setSigType CLOCK
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $tail
  }
  set chain {}
  set gap [expr {$target - [mean_clock_arrival $early_clock fast]}]
  puts [format "%s %.1f ps ahead of the %d %s registers that it exchanges data with, at the fast corner" \
    $early_clock $gap $partners $reference]
  while {$gap > 0} {
    set index [llength $chain]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_BALANCE_CELL)] clkbuf_balance_${early_clock}_$index]
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    # The new buffer goes last, just ahead of the tree's root
    set input_net $port_net
    if {$index > 0} {
      set link [odb::dbNet_create $block clknet_balance_${early_clock}_$index]
      $link setSigType CLOCK
      [[lindex $chain end] findITerm Y] disconnect
      [[lindex $chain end] findITerm Y] connect $link
      set input_net $link
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $tail
    lappend chain $buffer
    estimate_parasitics -placement
    set before $gap
    set gap [expr {$target - [mean_clock_arrival $early_clock fast]}]
    if {$gap < 0 && -$gap > $before} {
      # One buffer too many: the last comes out again
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      set chain [lrange $chain 0 end-1]
      if {[llength $chain]} {
        set last [[lindex $chain end] findITerm Y]
        set dangling [$last getNet]
        $last disconnect
        $last connect $tail
        odb::dbNet_destroy $dangling
      } else {
        foreach iterm [$tail getITerms] {
          $iterm disconnect
          $iterm connect $port_net
        }
        odb::dbNet_destroy $tail
      }
      estimate_parasitics -placement
      set gap $before
      break
    }
  }
  puts [format "%d buffers of %s at the root of %s, which is now %.1f ps ahead of those registers at the fast corner" \
    [llength $chain] $::env(CLOCK_BALANCE_CELL) $early_clock $gap]
}

detailed_placement

check_placement
global_connect
write_db $::env(LEVEL_DIR)/clock_tree.odb
write_def $::env(LEVEL_DIR)/clock_tree.def

# The stage's end checks time the functional mode, as sign-off reads it
functional_mode
