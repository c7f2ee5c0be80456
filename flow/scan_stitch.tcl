# Scan chains stitched by location after a first global placement
source flow/libraries.tcl
read_db $::env(LEVEL_DIR)/$::env(STITCH_INPUT).odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

global_placement -density $::env(PLACE_DENSITY)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Clock port that a clock pin hangs from, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      error "no clock port found for [$inst getName]"
    }
    dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
}

# The clock with the most flops fills the chains; the flops of any other
# clock close chain 0, each clock's group behind a lockup latch on the clock
# before it. The chain's input then meets a flop of the main clock, on which
# its port is timed.
set main ""
dict for {root members} $domains {
  puts "scan flops on $root: [llength $members]"
  if {$main eq "" || [llength $members] > [llength [dict get $domains $main]]} {
    set main $root
  }
}
set flops [dict get $domains $main]
set total [llength $flops]
set chains $::env(SCAN_CHAINS)
if {$total < 2 * $chains} {
  error "$total scan flops for $chains chains"
}

# Chains take bands from south to north, their lengths within one flop of
# each other; chain 0 also carries the flops of the other clocks. Each SDFH
# hands on QN, so an even chain gives scan_out what scan_in took; one that
# comes out odd ends in an inverter below.
set others 0
dict for {root members} $domains {
  if {$root ne $main} {
    incr others [llength $members]
  }
}
set all [expr {$total + $others}]
set by_y [lsort -real -index 2 $flops]
set bands {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$all / $chains + ($chain < $all % $chains ? 1 : 0) - ($chain == 0 ? $others : 0)}]
  lappend bands [lrange $by_y $first [expr {$first + $length - 1}]]
  incr first $length
}

# Within a band the chain runs west through the lower half and back east
# through the upper half, column by column, snaking in y within a column, so
# that it starts and ends near the port pins on the east edge.
set column_width 5.0
proc snake {members direction} {
  set columns [dict create]
  foreach member $members {
    set column [expr {int(floor([lindex $member 1] / $::column_width))}]
    dict lappend columns $column $member
  }
  set order [lsort -integer [dict keys $columns]]
  if {$direction < 0} {
    set order [lreverse $order]
  }
  set path {}
  set upward 1
  foreach column $order {
    set members_by_y [lsort -real -index 2 [dict get $columns $column]]
    if {!$upward} {
      set members_by_y [lreverse $members_by_y]
    }
    lappend path {*}$members_by_y
    set upward [expr {!$upward}]
  }
  return $path
}

# Net that an output pin drives, made if the pin is open
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# A scan_out port of the RTL is tied low, perhaps through a buffer.
proc constant_driven {net} {
  foreach driver [drivers_of $net] {
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      continue
    }
    if {[string match BUF* [$master getName]]} {
      set input [[$driver getInst] findITerm A]
      if {[$input getNet] ne "NULL" && [constant_driven [$input getNet]]} {
        continue
      }
    }
    return 0
  }
  return 1
}

# A tie cell whose loads have all gone is removed with its net.
proc drop_if_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach driver [drivers_of $net] {
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
  odb::dbNet_destroy $net
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set inverter [$db findMaster INVx1_ASAP7_75t_R]
set lockup [$db findMaster DLLx1_ASAP7_75t_R]
set and_gate [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]

# Chain end to scan_out: an AND with scan_en, then the port's own buffer
proc gate_out {block chain from out_net enable and_gate buffer} {
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  set gate [odb::dbInst_create $block $and_gate scan_out_gate_$chain]
  [$gate findITerm A] connect $from
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gated
  set port_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$port_buffer findITerm A] connect $gated
  [$port_buffer findITerm Y] connect $out_net
  $gate setDoNotTouch 1
  $port_buffer setDoNotTouch 1
}
set report [open $::env(LEVEL_DIR)/place_scan_chains.txt w]
puts $report "chain flops lockup_latches end"

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lindex $bands $chain]
  set split [expr {[llength $band] / 2}]
  set path [concat [snake [lrange $band 0 [expr {$split - 1}]] -1] \
    [snake [lrange $band $split end] 1]]

  # Flops of the other clocks, in order of x, each group behind a lockup
  # latch, which holds the last bit of the clock before it for half a period,
  # and one more latch after the last group
  set tail {}
  if {$chain == 0} {
    dict for {root members} $domains {
      if {$root ne $main} {
        lappend tail latch {*}[lsort -real -index 1 $members]
      }
    }
    if {[llength $tail] > 0} {
      lappend tail latch
    }
  }

  set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set onward [lmap iterm [$in_net getITerms] {set iterm}]

  set previous $in_net
  set flops 0
  set latches 0
  foreach member [concat $path $tail] {
    lassign $member flop
    if {$flop eq "latch"} {
      set latch [odb::dbInst_create $block $lockup scan_lockup_${chain}_$latches]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $last_clock
      set previous [odb::dbNet_create $block scan_lockup_net_${chain}_$latches]
      [$latch findITerm Q] connect $previous
      $latch setDoNotTouch 1
      incr latches
      continue
    }
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN] scan_chain${chain}_[$flop getName]]
    set last_clock [[$flop findITerm CLK] getNet]
    incr flops
  }

  # The chain ends in a buffer, or in an inverter where its length is odd, so
  # that scan_out gives back what scan_in took.
  set end_master [expr {$flops % 2 ? $inverter : $buffer}]
  set end_cell [odb::dbInst_create $block $end_master scan_end_$chain]
  [$end_cell findITerm A] connect $previous

  if {[llength $onward] > 0} {
    # At the top the RTL carries the chain from scan_in into the first slice;
    # those loads now follow the top's own part of the chain.
    set end_net [odb::dbNet_create $block scan_end_net_$chain]
    foreach iterm $onward {
      $iterm disconnect
      $iterm connect $end_net
    }

    # The chain comes out of the last slice, and scan_out must stay low in
    # functional mode, so the port takes it through a gate on scan_en.
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set drivers [drivers_of $out_net]
    if {[llength $drivers] != 1} {
      error "scan_out\[$chain\] has [llength $drivers] drivers"
    }
    set from_slice [odb::dbNet_create $block scan_out_chain_$chain]
    set driver [lindex $drivers 0]
    $driver disconnect
    $driver connect $from_slice
    gate_out $block $chain $from_slice $out_net $scan_enable $and_gate $buffer
  } else {
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    if {![constant_driven $out_net]} {
      error "scan_out\[$chain\] is driven already"
    }
    foreach driver [drivers_of $out_net] {
      set cell [$driver getInst]
      $driver disconnect
      if {[string match BUF* [[$cell getMaster] getName]]} {
        set tie_net [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        drop_if_unread $tie_net
      } else {
        odb::dbInst_destroy $cell
      }
    }

    # The slice's scan_out is low in functional mode too, as the RTL has it,
    # so the chain's end reaches the port through a gate on scan_en.
    set end_net [odb::dbNet_create $block scan_end_net_$chain]
    gate_out $block $chain $end_net $out_net $scan_enable $and_gate $buffer
  }
  [$end_cell findITerm Y] connect $end_net

  # The cells added here are kept from later repairs, which would otherwise
  # remove or rebuild them and leave the chains hard to trace.
  $end_cell setDoNotTouch 1
  puts $report "$chain $flops $latches [$end_master getName]"
}
close $report
global_connect

write_db $::env(LEVEL_DIR)/place_stitch.odb
write_def $::env(LEVEL_DIR)/place_stitch.def
