source $::env(VID_FLOW_DIR)/repair.tcl
set block [ord::get_db_block]

# REPAIR ON GLOBAL ROUTES
# The placement estimate misses the detours around the macro stacks, so buffers sized on it
# drove 0.4 pF of routed wire (fanout5962, a buf_1 with a 2.46 ns slew, setup -1.86 ns at
# global route) and the routed database needed hours of repair. Each round repairs on the
# global routes and then routes every net again from scratch. The flow's incremental route
# cannot serve: it stops on the few overflows that the first route leaves to detailed
# routing (GRT-0116).
proc global_route_figures {label} {
  set line [format "%-9s setup %6.3f %8.2f | hold %6.3f %8.2f | slew %d | cap %d" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  utl::info FLW 940 $line
  set channel [open $::env(REPORTS_DIR)/5_1_grt_repair.rpt a]
  puts $channel $line
  close $channel
}

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
global_route_figures routed0
for {set round 1} {$round <= 2} {incr round} {
  array unset master_before
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }

  repair_design -slew_margin 10 -cap_margin 10 -verbose
  buffer_long_drivers global_drive$round
  repair_without_chains {estimate_parasitics -global_routing}
  global_route_figures estimate$round

  # Cells that repair left alone are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
        && $master_before($name) eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  global_route_figures routed$round
}
