# INCREMENTAL ROUTES
# With repair at global route off and no power recovery, the flow's one incremental route
# wraps steps that change nothing. global_route -end_incremental takes no -allow_congestion,
# so it stopped on the few overflows that the first route is allowed to leave for detailed
# routing to clear (GRT-0116), and stopping it leaves no route behind. Both halves of that
# route are skipped.
if {$::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER) && [info commands ::vid_stock_global_route] eq ""} {
  rename ::global_route ::vid_stock_global_route
  proc ::global_route {args} {
    if {[lsearch -regexp $args {^-(start|end)_incremental$}] >= 0} {
      utl::info FLW 950 "Skipped global_route $args, which would route nothing."
      return
    }
    uplevel 1 [list ::vid_stock_global_route {*}$args]
  }
}
