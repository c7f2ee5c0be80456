# A layout stage of flow/ under the router's end checks. The placement ends by
# legal cells, a connected grid, clocked registers and timed endpoints; hold,
# limits and setup are left to the later stages and to sign-off.
switch [file tail $::env(STAGE_SCRIPT)] {
  place.tcl -
  cts.tcl -
  groute.tcl {
    check_run {placement power_grid clocked timed}
  }
  route.tcl -
  final.tcl {
    check_run {placement power_grid routed route_violations clocked timed}
  }
}
source $::env(STAGE_SCRIPT)

