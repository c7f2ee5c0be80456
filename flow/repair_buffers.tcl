# The repair's buffers of one layout stage (load_slew* from the design
# repair, rebuffer* from the setup repair), grouped by the net that each
# one serves: its source and the kind of pins that the net reaches. It runs
# as a stage of flow/Makefile, with REPAIR_STAGE naming the database:
#   make -f flow/Makefile stage LEVEL=bimini_top SCRIPT=flow/repair_buffers.tcl \
#     LOG=build/bimini_top/final_repair_buffers.log REPAIR_STAGE=final
source flow/libraries.tcl
set stage $::env(REPAIR_STAGE)
read_db $::env(LEVEL_DIR)/$stage.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
  regexp {^(load_slew|rebuffer|split|wire|hold|input|output)[0-9]*$} [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Name without bus indexes, with a slice instance's name folded
proc label {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  regsub {^u_slice_[0-9]} $name {u_slice_*} name
  return $name
}

# Source of a net through the repeaters: a port, or a cell's pin
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0 && [driver_of $net] eq ""} {
      return "port [label [[lindex [$net getBTerms] 0] getName]]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return "[label [$inst getName]]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "too deep"
}

# Kinds of the pins that a net reaches through the repeaters
proc sinks_of {net kinds} {
  upvar $kinds found
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        sinks_of $output found
      }
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr found "slice pin [label [[$iterm getMTerm] getName]]"
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
      dict incr found "register [[$iterm getMTerm] getName]"
    } else {
      dict incr found "logic"
    }
  }
  foreach bterm [$net getBTerms] {
    dict incr found "port"
  }
}

set groups [dict create]
set areas [dict create]
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(load_slew|rebuffer)[0-9]+$} [$inst getName] -> kind]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
  set kinds [dict create]
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    sinks_of $output kinds
  }
  set key [list $kind [source_of [[$inst findITerm A] getNet]] [join [lsort [dict keys $kinds]] ", "]]
  dict incr groups $key
  dict set areas $key [expr {[dict exists $areas $key] ? [dict get $areas $key] + $area : $area}]
  incr total
  set total_area [expr {$total_area + $area}]
}

set report [open $::env(LEVEL_DIR)/${stage}_repair_buffers.rpt w]
puts $report "Repair buffers of $::env(DESIGN_NAME) at $stage, written by flow/repair_buffers.tcl: $total, [format %.1f $total_area] um2"
puts $report ""
puts $report [format "%-10s %6s %8s  %-44s %s" kind cells "um2" source "reaches"]
set rows {}
dict for {key count} $groups {
  lappend rows [list $count {*}$key [dict get $areas $key]]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row count kind source sinks area
  puts $report [format "%-10s %6d %8.1f  %-44s %s" $kind $count $area $source $sinks]
}
close $report
puts "repair buffers of $::env(DESIGN_NAME) at $stage written"
