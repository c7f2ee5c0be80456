# A layout stage of flow/ under the router's end checks. Placement, the clock
# tree and global route end by legal cells, a connected grid, clocked
# registers and timed endpoints, and the routed stages by complete routes
# without violations too; the reports of a stage, which change nothing, by
# legal cells alone. Setup, hold and limits are left to the stage
# reports and to sign-off. The kit states no antenna rule, and a check of
# antennas would stop at that (ANT-9700).
switch [file tail $::env(STAGE_SCRIPT)] {
  place.tcl -
  clock_tree.tcl -
  scan_order.tcl -
  cts.tcl -
  groute.tcl {
    check_run {placement power_grid clocked timed}
  }
  hold_buffers.tcl -
  repair_buffers.tcl {
    check_run {placement}
  }
  route.tcl -
  final.tcl {
    check_run {placement power_grid routed route_violations clocked timed}
  }
}
source $::env(STAGE_SCRIPT)

