# ECO 1, placement: the patched cones copied into the routed 1.0 top, swept, placed and stitched
source flow/timing.tcl
source flow/corners.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
read_constraints
source eco/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set pins_before [net_pins $block]
set start_cells [llength [$block getInsts]]

# Cones of the patched netlist (generated)
source $::env(ECO_EDITS)

# Sweep: a gate whose outputs drive nothing goes, and then its inputs' drivers
set swept {}
proc sweep {net} {
  global block swept
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach net $eco_rewired_nets {
  sweep $net
}
set report [open $::env(ECO_DIR)/place_swept.txt w]
puts $report [join $swept \n]
close $report
puts "ECO: [llength $eco_new_cells] cells copied, [llength $swept] swept"

# Placement targets: each new cell at the mean of the placed cells that share
# a net with it, new cells by their last target, in a few rounds
set new_names [dict create]
foreach inst $eco_new_cells {
  dict set new_names [$inst getName] 1
}
set sum_x 0
set sum_y 0
set count 0
set target [dict create]
foreach inst $eco_new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![dict exists $new_names [$cell getName]] && ![[$cell getMaster] isBlock]} {
        lassign [center $cell] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
}
set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
foreach inst $eco_new_cells {
  dict set target [$inst getName] $middle
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $eco_new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [[$cell getMaster] isBlock]} {
          continue
        }
        if {[dict exists $new_names [$cell getName]]} {
          lassign [dict get $target [$cell getName]] x y
        } else {
          lassign [center $cell] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set target [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}

# Fillers give way around the targets; every start cell is then locked, the
# new cells are legalized into the gaps, and the start cells are placed again
set cleared [clear_fillers $block [dict values $target] $::env(ECO_FILL_MARGIN)]
puts "ECO: $cleared fillers cleared"
foreach inst $eco_new_cells {
  lassign [dict get $target [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
place_only $block $new_names

# Clock: each new register joins the clock leaf of the nearest register of
# its own unit
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
foreach flop $eco_new_registers {
  set unit [lindex [split [$flop getName] .] 0]
  set nearest ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || [dict exists $new_names [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]
        || ![string match $unit.* [$inst getName]]} {
      continue
    }
    if {$nearest eq "" || [distance $inst $flop] < [distance $nearest $flop]} {
      set nearest $inst
    }
  }
  if {$nearest eq ""} {
    error "no register of $unit for the clock of [$flop getName]"
  }
  [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  puts "ECO: [$flop getName] on [[[$flop findITerm CLK] getNet] getName], beside [$nearest getName]"
}

# Scan: the new registers enter a chain of the main clock between the nearest
# pair of neighbouring flops of the same clock leaf, in order of distance; an
# inverter after them keeps the chain's polarity, since each flop inverts
set best ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} {
    continue
  }
  set out [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} {
    continue
  }
  set next ""
  foreach iterm [$out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set next $iterm
    }
  }
  if {$next eq "" || [[$inst findITerm CLK] getNet] ne [[[$next getInst] findITerm CLK] getNet]
      || [[$inst findITerm CLK] getNet] ne [[[lindex $eco_new_registers 0] findITerm CLK] getNet]} {
    continue
  }
  set score [distance $inst [lindex $eco_new_registers 0]]
  if {$best eq "" || $score < [lindex $best 0]} {
    set best [list $score $inst $next]
  }
}
if {$best eq ""} {
  error "no chain link on the clock leaf of the new registers"
}
lassign $best score chain_from chain_to
set order {}
set rest $eco_new_registers
set here $chain_from
while {[llength $rest] > 0} {
  set rest [lsort -command {apply {{a b} {
    upvar here here
    expr {[distance $a $here] < [distance $b $here] ? -1 : 1}
  }}} $rest]
  set here [lindex $rest 0]
  lappend order $here
  set rest [lrange $rest 1 end]
}
set scan_enable [[$chain_from findITerm SE] getNet]
set previous [[$chain_from findITerm QN] getNet]
foreach flop $order {
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $scan_enable
  set previous [[$flop findITerm QN] getNet]
}
if {[llength $order] % 2} {
  set keep [odb::dbInst_create $block [$db findMaster $::env(ECO_SCAN_INVERTER)] eco1_scan_polarity]
  [$keep findITerm A] connect $previous
  set previous [odb::dbNet_create $block eco1_scan_polarity_net]
  [$keep findITerm Y] connect $previous
  lassign [center [lindex $order end]] x y
  incr cleared [clear_fillers $block [list [list $x $y]] $::env(ECO_FILL_MARGIN)]
  $keep setLocation $x $y
  $keep setPlacementStatus PLACED
  lappend eco_new_cells $keep
  place_only $block [dict create [$keep getName] 1]
}
$chain_to disconnect
$chain_to connect $previous
set report [open $::env(ECO_DIR)/place_scan.txt w]
puts $report "after [$chain_from getName]"
foreach flop $order {
  puts $report "flop [$flop getName]"
}
puts $report "before [[$chain_to getInst] getName]"
close $report
puts "ECO: scan [llength $order] flops after [$chain_from getName], before [[$chain_to getInst] getName]"

global_connect
check_placement

# Nets whose pins changed
set touched [touched_nets $pins_before [net_pins $block]]
set report [open $::env(ECO_DIR)/place_touched.txt w]
puts $report [join $touched \n]
close $report
puts "ECO: [llength $touched] nets touched, [expr {[llength [$block getInsts]] - $start_cells}] cells more"

set report [open $::env(ECO_DIR)/place_cells.txt w]
puts $report [join [lmap inst $eco_new_cells {$inst getName}] \n]
close $report

write_db $::env(ECO_DIR)/place.odb
write_def $::env(ECO_DIR)/place.def
set report [open $::env(ECO_DIR)/place_figures.txt w]
puts $report "cells_copied [llength $eco_new_cells]"
puts $report "cells_swept [llength $swept]"
puts $report "fillers_cleared $cleared"
puts $report "nets_touched [llength $touched]"
close $report
functional_mode
