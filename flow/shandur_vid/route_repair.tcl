source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(VID_FLOW_DIR)/route.tcl
source $::env(VID_FLOW_DIR)/eco_route.tcl
source $::env(VID_FLOW_DIR)/repair.tcl
set block [ord::get_db_block]
set start [clock seconds]
set summary [open $::env(REPORTS_DIR)/5_2_route_repair.rpt w]

# TIMING SUMMARY
proc report_corners {label} {
  set line [format "%-9s" $label]
  foreach {corner check} {slow max fast max slow min fast min} {
    append line [format " %s %s %6.3f %8.2f |" $corner $check \
      [sta::worst_slack -corner $corner -$check] [sta::total_negative_slack -corner $corner -$check]]
  }
  append line [format " endpoints %d %d | slew %d | cap %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $::summary $line
  flush $::summary
  utl::info FLW 960 $line
}

proc timing_clean {} {
  return [expr {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

# PARASITICS
# Nets that repair changes are estimated from placement until they are routed. Every other
# net keeps its extracted values, because read_spef follows the estimate.
proc read_extraction {odb stem} {
  estimate_parasitics -placement
  foreach {corner spef} [eco_route_extract $odb $stem] {
    read_spef -corner $corner $spef
  }
}
read_extraction $::env(RESULTS_DIR)/5_2_route.odb 5_2_route

# Port budgets count from the mean clock arrival, taken again on the routed tree.
set ::clock_tree_built 1
read_sdc $::env(VID_SDC_FILE)
report_corners before
set_dont_use $::env(DONT_USE_CELLS)


# ROUNDS
# A repaired net is only estimated until it is routed, and long nets detour around the macro
# stacks, so each further round repairs what the last one's extraction shows.
set rerouted {}
for {set round 1} {$round <= 3 && ![timing_clean]} {incr round} {
  set stem 5_2_route_repair_$round

  # repair
  eco_route_snapshot
  array unset master_before
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }
  # Buffers are placed on estimated wires, which routing lengthens around the macro stacks.
  # On a database extracted after one round, margins of 20% left 21 capacitance misses
  # in the estimate where none left 66.
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  buffer_long_drivers route_drive$round
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
  # chains of rebuffer cells, as after the tree
  for {set pass 0} {$pass < 3} {incr pass} {
    set chained [rebuffer_chain_members]
    if {[llength $chained] == 0} break
    utl::info FLW 930 "Removing [llength $chained] chained rebuffer cells."
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
  }
  repair_timing -hold -hold_margin 0.05 -verbose
  report_corners "estimate$round"

  # legalisation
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

  # reroute and extraction
  set names [eco_route_reroute $stem -droute_end_iter 64 -verbose 1]
  set rerouted [lsort -unique [concat $rerouted $names]]
  write_db $::env(OBJECTS_DIR)/${stem}.odb
  read_extraction $::env(OBJECTS_DIR)/${stem}.odb $stem
  report_corners "routed$round"
}

# CHECKS
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_repair_antennas.log]
# With nothing to repair the router never runs, and the input keeps the flow's own routing.
set violations [expr {[llength $rerouted] ? [drt::detailed_route_num_drvs] : 0}]
puts $summary [format "rerouted %d nets | antenna nets %d | routing violations %d | %d s" \
  [llength $rerouted] $antenna_nets $violations [expr {[clock seconds] - $start}]]
close $summary
if {$violations > 0 || $antenna_nets > 0 || ![design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair-failed.odb
  utl::error FLW 961 "Routing ended with $violations violations, $antenna_nets antenna nets or open nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_2_route_repair.sdc
