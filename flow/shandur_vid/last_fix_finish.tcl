# After last_fix.tcl, in a session of its own: the signal nets named in the router's last
# report are routed again (a new session cleared shorts that a second route in the editing
# session kept, see eco_finish.tcl), and the result is extracted, reported and written.
set stem [expr {[info exists ::env(VID_FIX_STEM)] ? $::env(VID_FIX_STEM) : "5_2_route_fix"}]$::env(VID_FIX_PASS)
source $::env(SCRIPTS_DIR)/load.tcl
load_design ${stem}_routed.odb ${stem}_routed.sdc
source $::env(VID_FLOW_DIR)/route.tcl
source $::env(VID_FLOW_DIR)/eco_route.tcl
# The ECO (its clock tree frozen, VID_FIX_CLOCK_LEAVES = 0) routes the changed nets guided by a
# global route of every net, as eco.tcl does: in its trial, the nets of base cells that the
# legaliser moved, routed alone among the others' wires, detoured (a scan enable fanout net
# from 14 to 588 fF, slews of 3.9 ns, setup -2.15 ns).
if {[info exists ::env(VID_FIX_CLOCK_LEAVES)] && !$::env(VID_FIX_CLOCK_LEAVES)} {
  set ::eco_route_among_all 1
}
source $::env(VID_FLOW_DIR)/violations.tcl
set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/${stem}.rpt a]

lassign [eco_route_violating_nets $::env(RESULTS_DIR)/${stem}_routed_drc.rpt] count nets
set violations 0
if {$count > 0} {
  eco_route_snapshot
  foreach name $nets {
    unset ::eco_route_pins($name)
  }
  set rerouted [eco_route_reroute ${stem}_again -droute_end_iter 64 -verbose 1]
  set violations [drt::detailed_route_num_drvs]
  puts $summary "routed [llength $rerouted] nets of $count violations again: $violations left"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]
if {$violations > 0 || $antenna_nets > 0 || ![design_is_routed]} {
  close $summary
  orfs_write_db $::env(RESULTS_DIR)/${stem}-failed.odb
  utl::error FLW 943 "Routing ended with $violations violations, $antenna_nets antenna nets or open nets."
}
orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
orfs_write_sdc $::env(RESULTS_DIR)/${stem}.sdc

# RESULT ON EXTRACTED WIRES
foreach {corner spef} [eco_route_extract $::env(RESULTS_DIR)/${stem}.odb ${stem}] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(VID_SDC_FILE)
puts $summary [format "routed    slow max %6.3f %8.3f | fast min %6.3f | setup endpoints %d | hold endpoints %d | slew %d | cap %d | antenna nets %d" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::endpoint_violation_count max] \
  [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] $antenna_nets]
close $summary
