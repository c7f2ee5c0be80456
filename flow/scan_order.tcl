# Scan chains ordered along the built clock tree, before hold repair
#
# The chains were stitched by location before the tree existed, so that
# consecutive flops often hang on leaves far apart in the tree, and each such
# hop needs hold buffers for the skew and derates of the branches that the two
# clock paths do not share. Here the flops of the main clock are taken in the
# order of a walk of its tree: every flop of one leaf net in a row, by
# location, and sibling branches next to each other, the later ones first so
# that a hop between branches has its capturing flop clocked earlier. The
# walk is cut into the level's chains, balanced within one flop; scan_in and
# scan_out keep their cells, and the lockup latches keep their place between
# clocks.
source flow/timing.tcl
source flow/corners.tcl
read_db $::env(LEVEL_DIR)/clock_tree.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_thread_count $::env(NUM_CORES)
read_constraints
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock arrival at the fast corner, midway between early and late
proc arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  with_output_to_variable text [list report_arrival -scene fast -digits 2 [get_pins $name]]
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no clock arrival at $name"
  }
  expr {($early + $late) / 2.0}
}

# The tree below a clock net: the scan flops that it clocks, then the nets
# behind each buffer, inverter and clock gate on it, as {key flops children}
# where key is the mean arrival of the flops below
proc subtree {net depth} {
  if {$depth > 64} {
    error "clock tree deeper than 64 levels at [$net getName]"
  }
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [list $inst [arrival $iterm]]
      continue
    }
    if {![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set child [subtree [$output getNet] [expr {$depth + 1}]]
    if {[lindex $child 0] ne ""} {
      lappend children $child
    }
  }
  set times [lmap flop $flops {lindex $flop 1}]
  foreach child $children {
    lappend times {*}[lrepeat [lindex $child 3] [lindex $child 0]]
  }
  if {[llength $times] == 0} {
    return [list "" {} {} 0]
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $flops $children [llength $times]
}

# The walk, as a list of groups of flops: at each net its own flops as one
# group, and its branches, latest first; a group's flops in a path of nearest
# neighbors from where the walk stands
set ::cursor {}
proc walk {tree} {
  lassign $tree key flops children
  set parts {}
  if {[llength $flops] > 0} {
    set times [lmap flop $flops {lindex $flop 1}]
    lappend parts [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] flops $flops]
  }
  foreach child $children {
    lappend parts [list [lindex $child 0] tree $child]
  }
  set order {}
  foreach part [lsort -real -decreasing -index 0 $parts] {
    lassign $part - kind content
    if {$kind eq "tree"} {
      lappend order {*}[walk $content]
      continue
    }
    set group {}
    set left [lmap flop $content {lindex $flop 0}]
    while {[llength $left] > 0} {
      set best 0
      if {[llength $::cursor] > 0} {
        lassign $::cursor x y
        set shortest 1e18
        set index 0
        foreach inst $left {
          lassign [location $inst] flop_x flop_y
          set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
          if {$distance < $shortest} {
            set shortest $distance
            set best $index
          }
          incr index
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend group $inst
      set ::cursor [location $inst]
    }
    lappend order $group
  }
  return $order
}

# Clock port of a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by clock port; the clock with the most fills the chains
set domains [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} {
      error "no clock port found for [$inst getName]"
    }
    dict lappend domains $port $inst
  }
}
set main ""
dict for {port members} $domains {
  puts "scan flops on $port: [llength $members]"
  if {$main eq "" || [llength $members] > [llength [dict get $domains $main]]} {
    set main $port
  }
}

# Each clock's flops in the order of its tree
set ordered [dict create]
dict for {port members} $domains {
  set tree [subtree [[$block findBTerm $port] getNet] 0]
  set ::cursor {}
  set order [walk $tree]
  if {[llength [concat {*}$order]] != [llength $members]} {
    error "the walk of the $port tree reaches [llength [concat {*}$order]] of [llength $members] scan flops"
  }
  dict set ordered $port $order
}

# Net of a chain's head: the port's net, or the net behind its input buffer,
# that holds the first scan input
proc head_net {port} {
  set net [[$::block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[output_of $inst] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "no scan input found behind $port"
}

# Repeaters that fed scan inputs, to be removed once they feed nothing
set fed {}
proc feeders {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend ::fed $inst
        set input [$inst findITerm A]
        if {[$input getNet] ne "NULL"} {
          feeders [$input getNet]
        }
      }
    }
  }
}

# Distance of each hop from the launching flop to the scan input it feeds,
# before and after
proc hop_length {} {
  set total 0.0
  foreach inst [$::block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    lassign [location $inst] x y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [location [$iterm getInst]] from_x from_y
        set total [expr {$total + abs($x - $from_x) + abs($y - $from_y)}]
      }
    }
  }
  return $total
}
set before [hop_length]

# Where each chain enters (the head net's driver) and where it leaves (the
# loads of its end cell)
proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [pin_location $bterm]
  }
  error "[$net getName] has no driver"
}
set heads {}
set tails {}
set entries {}
set exits {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set head [head_net scan_in\[$chain\]]
  lappend heads $head
  lappend entries [driver_location $head]
  set tail [$block findInst scan_end_$chain]
  if {$tail eq "NULL"} {
    error "no scan_end_$chain cell"
  }
  lappend tails $tail
  set exit ""
  foreach iterm [[[$tail findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set exit [pin_location $iterm]
    }
  }
  if {$exit eq ""} {
    error "scan_end_$chain drives nothing"
  }
  lappend exits $exit
}

# Lockup latches of chain 0, in the order in which the chain meets them
set latches {}
for {set index 0} {1} {incr index} {
  set latch [$block findInst scan_lockup_0_$index]
  if {$latch eq "NULL"} {
    break
  }
  lappend latches $latch
}
set others [lsort [lsearch -all -inline -not -exact [dict keys $domains] $main]]
if {[llength $latches] != ([llength $others] > 0 ? [llength $others] + 1 : 0)} {
  error "[llength $latches] lockup latches for [llength $others] other clocks"
}

# Chain lengths within one flop of each other; chain 0 carries the flops of
# the other clocks behind its main part
set total 0
dict for {port members} $domains {
  incr total [llength $members]
}
set other_count [expr {$total - [llength [dict get $domains $main]]}]
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend sizes [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}
if {[lindex $sizes 0] <= $other_count} {
  error "chain 0 has room for [lindex $sizes 0] flops, and the other clocks have $other_count"
}

# Take every scan input, chain end and latch input off its net
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      feeders [$si getNet]
      $si disconnect
    }
  }
}
# The chain's own cells are kept from repairs; they are opened here and kept
# again once stitched
foreach tail $tails {
  $tail setDoNotTouch 0
  set input [$tail findITerm A]
  feeders [$input getNet]
  $input disconnect
}
foreach latch $latches {
  $latch setDoNotTouch 0
  [$latch findITerm D] disconnect
}

# The walk cut into the chains, in pieces of whole or cut groups
set pieces [list]
set groups [dict get $ordered $main]
set main_total [llength [concat {*}$groups]]
set group_index 0
set taken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set want [expr {[lindex $sizes $chain] - ($chain == 0 ? $other_count : 0)}]
  set chain_pieces {}
  while {$want > 0} {
    set group [lrange [lindex $groups $group_index] $taken end]
    if {[llength $group] <= $want} {
      lappend chain_pieces $group
      incr want -[llength $group]
      incr group_index
      set taken 0
    } else {
      lappend chain_pieces [lrange $group 0 [expr {$want - 1}]]
      incr taken $want
      set want 0
    }
  }
  lappend pieces $chain_pieces
}

# Each chain starts at the piece boundary where its first flop lies nearest
# its entry and its last flop nearest its exit. The walk then wraps around
# from the last piece to the first, one long hop in a chain, in exchange
# for short ones at both ends, where the scan ports' paths are timed. The
# exit counts EXIT_WEIGHT times: a scan input is padded for hold by far more
# than its wire, while the last flop's clock-to-output reaches the next
# slice and the top's scan outputs through the slice's timing view as it is
# (chain 0 ending 40 um from its exit gave scan_out[0] 79 ps more
# clock-to-output than release 2.1, development run r20).
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set main_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_pieces [lindex $pieces $chain]
  set entry [lindex $entries $chain]
  set exit [lindex $exits $chain]
  if {$chain == 0 && [llength $others] > 0} {
    set exit [location [lindex [concat {*}[dict get $ordered [lindex $others 0]]] 0]]
  }
  set best 0
  set shortest 1e18
  for {set index 0} {$index < [llength $chain_pieces]} {incr index} {
    set first [lindex $chain_pieces $index 0]
    set last [lindex $chain_pieces [expr {$index == 0 ? [llength $chain_pieces] - 1 : $index - 1}] end]
    set cost [expr {[distance $entry [location $first]] + $::env(EXIT_WEIGHT) * [distance [location $last] $exit]}]
    if {$cost < $shortest} {
      set shortest $cost
      set best $index
    }
  }
  set rotated [concat [lrange $chain_pieces $best end] [lrange $chain_pieces 0 [expr {$best - 1}]]]
  lappend main_order {*}[concat {*}$rotated]
  puts [format "chain %d: starts %.1f um from its entry and ends %.1f um from its exit" $chain \
    [distance $entry [location [lindex $rotated 0 0]]] [distance [location [lindex $rotated end end]] $exit]]
}

# Stitch the chains
set start 0
set report [open $::env(LEVEL_DIR)/scan_order.txt w]
puts $report "chain flops lockup_latches end"
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [lindex $sizes $chain]
  set members {}
  set main_count [expr {$chain == 0 ? $count - $other_count : $count}]
  foreach inst [lrange $main_order $start [expr {$start + $main_count - 1}]] {
    lappend members flop $inst
  }
  incr start $main_count
  if {$chain == 0 && [llength $latches] > 0} {
    set index 0
    foreach port $others {
      lappend members latch [lindex $latches $index]
      incr index
      foreach inst [concat {*}[dict get $ordered $port]] {
        lappend members flop $inst
      }
    }
    lappend members latch [lindex $latches $index]
  }

  set previous [lindex $heads $chain]
  set flops 0
  set last ""
  foreach {kind inst} $members {
    if {$kind eq "latch"} {
      # A latch holds the last bit of the clock before it for half a period:
      # it takes that flop's clock net and stands beside it
      [$inst findITerm D] connect $previous
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect [[$last findITerm CLK] getNet]
      lassign [location $last] x y
      $inst setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
      $inst setPlacementStatus PLACED
      set previous [[$inst findITerm Q] getNet]
      $inst setDoNotTouch 1
      continue
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "[$inst getName] has no net on QN"
    }
    set last $inst
    incr flops
  }

  # Each flop inverts, so a chain of odd length ends in an inverter
  set tail [lindex $tails $chain]
  set end_master [$db findMaster [expr {$flops % 2 ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]]
  if {[[$tail getMaster] getName] ne [$end_master getName]} {
    $tail swapMaster $end_master
  }
  [$tail findITerm A] connect $previous
  $tail setDoNotTouch 1
  # The end cell stands beside the chain's last flop, whose output net
  # then stays short, and drives the way to the exit itself
  lassign [location $last] x y
  $tail setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
  $tail setPlacementStatus PLACED
  puts $report "$chain $flops [expr {$chain == 0 ? [llength $latches] : 0}] [$end_master getName]"
}
if {$start != [llength $main_order]} {
  error "the chains took $start of [llength $main_order] flops of $main"
}

# Repeaters left without a load go, with their nets
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst [lsort -unique $fed] {
    set output [output_of $inst]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      lappend kept $inst
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
  set fed $kept
}

set after [hop_length]
puts $report [format "hop length: %.0f um before, %.0f um after; repeaters removed: %d" $before $after $removed]
close $report
puts [format "scan hops: %.0f um before, %.0f um after; %d repeaters removed" $before $after $removed]

detailed_placement
check_placement
global_connect
write_db $::env(LEVEL_DIR)/scan_order.odb
write_def $::env(LEVEL_DIR)/scan_order.def

# The stage's end checks time the functional mode, as sign-off reads it
functional_mode
