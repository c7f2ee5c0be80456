# Scan flops in place of the plain ones, before placement
source flow/libraries.tcl
read_db $::env(LEVEL_DIR)/floorplan.odb
set_thread_count $::env(NUM_CORES)

# Each DFFHQNx1 to x3 has an SDFH twin of the same drive and threshold, with
# the same D, CLK and QN. The twin adds SE and SI, and has QN only, so the
# chains invert from flop to flop. No scan flop has an asynchronous reset, so
# the reset synchronizers (DFFASRHQN) stay as they are. The database swaps
# masters only between equal pin lists, so each flop is made anew under its
# own name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name]} {
      incr kept
      puts "not swapped: [$inst getName] ($master_name)"
    }
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped, $kept flip-flops kept"
if {$swapped == 0} {
  error "no flip-flop was swapped"
}

write_db $::env(LEVEL_DIR)/floorplan_scan.odb
write_def $::env(LEVEL_DIR)/floorplan_scan.def
