# Hold buffers, scan hops and clock arrivals of one layout stage, as a table
# for flow/hold_buffers.py. It runs as a stage of flow/Makefile, with
# HOLD_STAGE naming the database (cts, groute or final):
#   make -f flow/Makefile stage LEVEL=bimini_slice SCRIPT=flow/hold_buffers.tcl \
#     LOG=build/bimini_slice/final_hold_buffers.log HOLD_STAGE=final
source flow/timing.tcl
source flow/corners.tcl
set stage $::env(HOLD_STAGE)
read_db $::env(LEVEL_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# Parasitics as each stage's own report takes them; scan_en stays free, as
# the layout flow times the shift paths
switch $stage {
  cts -
  groute {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    read_constraints
    estimate_parasitics [expr {$stage eq "cts" ? "-placement" : "-global_routing"}]
  }
  final {
    read_spef $::env(LEVEL_DIR)/final.spef
    read_constraints
    read_spef $::env(LEVEL_DIR)/final.spef
  }
  default {
    error "HOLD_STAGE: cts, groute or final, not $stage"
  }
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set table [open $::env(LEVEL_DIR)/${stage}_hold_buffers.tsv w]
puts $table "# $::env(DESIGN_NAME) at $stage"

proc microns {value} {
  expr {$value / double($::units)}
}

proc center {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

# Driver of a net as instance, pin and master; a port as its name
proc driver {net} {
  if {$net eq "NULL"} {
    return [list - - -]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list [$bterm getName] port -]
  }
  return [list - - -]
}

# Wire of a net: routed length where the net is routed, else the half
# perimeter of its pins
proc wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list routed [microns [$wire getLength]]]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return [list estimate 0.0]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  list estimate [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Hold buffers: master, area, the driver of the input and every load
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        set load [$iterm getInst]
        lappend loads "[$load getName]|[[$iterm getMTerm] getName]|[[$load getMaster] getName]"
      }
    }
    foreach bterm [$output getBTerms] {
      lappend loads "[$bterm getName]|port|-"
    }
  }
  lassign [wire $output] kind length
  puts $table [join [list hold [$inst getName] [$master getName] [format %.4f $area] \
    [join [driver $input] |] [join $loads ,] $kind [format %.2f $length]] \t]
}

# Each scan input, traced back through hold buffers to the cell that
# launches it, with the wire of every net on the way and the distance from
# the launching pin to the scan input
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$si getNet]
  set buffers 0
  set length 0.0
  set kind routed
  while {1} {
    if {$net eq "NULL"} {
      set launch [list - - -]
      break
    }
    lassign [wire $net] net_kind net_length
    set length [expr {$length + $net_length}]
    if {$net_kind ne "routed"} {
      set kind estimate
    }
    set launch [driver $net]
    set cell [$block findInst [lindex $launch 0]]
    if {$cell eq "NULL" || ![is_hold $cell]} {
      break
    }
    incr buffers
    set net [[$cell findITerm A] getNet]
  }
  set span 0.0
  set cell [$block findInst [lindex $launch 0]]
  if {$cell ne "NULL"} {
    lassign [center $si] x y
    lassign [center [$cell findITerm [lindex $launch 1]]] from_x from_y
    set span [expr {abs($x - $from_x) + abs($y - $from_y)}]
  }
  puts $table [join [list scan [$inst getName] [join $launch |] $buffers $kind \
    [format %.2f $length] [format %.2f $span]] \t]
}

# Clock arrival at every register, midway between early and late, at each
# corner; at the macros' clock pins too
proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {[regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return [list - -]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set pin [get_pins [$inst getName]/$::env(MEMORY_CLOCK_PIN)]
    set kind macro
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DLL|DHL)} $name]} {
    set pin [get_pins [$inst getName]/CLK]
    set kind [expr {[string match DL* $name] || [string match DHL* $name] ? "latch" : "register"}]
  } else {
    continue
  }
  lassign [arrival $pin slow] clock slow
  lassign [arrival $pin fast] - fast
  set leaf [driver [[$inst findITerm [expr {$kind eq "macro" ? $::env(MEMORY_CLOCK_PIN) : "CLK"}]] getNet]]
  puts $table [join [list $kind [$inst getName] $name $clock $slow $fast [lindex $leaf 0]] \t]
}

# Hold at every end and corner: slack, the clock skew that the check sees
# (capture minus launch arrival, derates and the common path's credit
# included, the clock's uncertainty not) and the launching pin
foreach scene {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
      continue
    }
    set uncertainty [expr {[$path_end data_required_time] - [$path_end target_clk_arrival] \
      - [$path_end check_crpr] - [$path_end margin]}]
    set skew [expr {-[$path_end clk_skew] - $uncertainty}]
    puts $table [join [list hold_end $scene [get_full_name [$path_end endpoint]] \
      [sta::format_time [$path_end slack] 2] [sta::format_time $skew 2] \
      [get_full_name [$path_end startpoint]]] \t]
  }
}
close $table
puts "hold buffers of $::env(DESIGN_NAME) at $stage written"
