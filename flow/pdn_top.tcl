# Top power grid: rails, M5 and M6 in the spine, M7 to M9 over the die down to the slices
source flow/libraries.tcl
read_db $::env(LEVEL_DIR)/floorplan_scan.odb
set_thread_count $::env(NUM_CORES)

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The core is the spine. Its M8 straps run across the whole die; the slices
# get M7 and M9 straps of their own below.
proc straps {grid layer args} {
  add_pdn_stripe -grid $grid -layer $layer -width $::env(${layer}_STRAP_WIDTH) \
    -spacing $::env(${layer}_STRAP_SPACING) -pitch $::env(${layer}_STRAP_PITCH) \
    -offset $::env(${layer}_STRAP_OFFSET) {*}$args
}

define_pdn_grid -name spine -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
straps spine M5
straps spine M6
straps spine M7
straps spine M8 -extend_to_boundary
straps spine M9
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
# Cut pitches that keep the stacked vias to the kit's via spacing
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# Over each slice: M7 straps across its M6 supply pins, M9 straps for the
# bumps, both tied to the spine's M8, and into the channels
define_pdn_grid -name slices -voltage_domains CORE -macro -cells bimini_slice \
  -orient {R0 MY} -halo $::env(SLICE_GRID_HALO)
straps slices M7
straps slices M9
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

pdngen

# The grid leaves pins where straps of any layer meet the die's edge. The
# top's supply pins are its M9 straps, where the bumps land, and only these.
foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
  set bterm [lindex [$net getBTerms] 0]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(SUPPLY_PIN_LAYER)} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LEVEL_DIR)/floorplan_grid.odb
write_def $::env(LEVEL_DIR)/floorplan_grid.def
