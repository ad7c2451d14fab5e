# ROUTING OVER THE TILES
# The stock script passes GLOBAL_ROUTE_ARGS to its first global route only, and its later incremental routes
# stop on the overflow at the tiles' clock and hold pins. With repair after global routing and power recovery
# off, no cell changes between an incremental route's start and end, so those calls are skipped; a route that
# ended on that overflow also leaves the parasitic estimate nothing to read.
if {$::env(SKIP_INCREMENTAL_REPAIR) != 1 || $::env(RECOVER_POWER) != 0} {
  utl::error FLW 961 "incremental global routes are skipped only with SKIP_INCREMENTAL_REPAIR = 1 and RECOVER_POWER = 0"
}
if {[info commands rti_global_route] eq ""} {
  rename global_route rti_global_route
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      utl::info FLW 807 "top: incremental global route skipped, no cell has changed"
      return
    }
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    rti_global_route {*}$args
  }
}
