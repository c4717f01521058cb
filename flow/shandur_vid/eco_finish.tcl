# In a session of its own after eco.tcl: the nets named in the router's last report are
# routed once more, and the revision is checked and written.
#
# Why a new session: in release 1.1's ECO, net _09106_ ended with 8 Metal5 shorts against
# the macro grid's straps along N2. Destroying its wire and routing it again inside eco.tcl
# left the same 8 shorts, and the router counted them from its first pass on; the same step
# in a new session that read the written database ended with 0 violations and 0 antenna
# nets (runs/release-1.1.rst). What the first session keeps that the second does not was
# not found.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_routed.odb 6_0_eco_routed.sdc
source $::env(VID_FLOW_DIR)/route.tcl
source $::env(VID_FLOW_DIR)/eco_route.tcl
source $::env(VID_FLOW_DIR)/violations.tcl
set ::eco_route_among_all 1
set block [ord::get_db_block]

lassign [eco_route_violating_nets $::env(RESULTS_DIR)/6_0_eco_routed_drc.rpt] count nets
set violations 0
if {$count > 0} {
  eco_route_snapshot
  foreach name $nets {
    unset ::eco_route_pins($name)
  }
  set rerouted [eco_route_reroute 6_0_eco_fix -droute_end_iter 64 -verbose 1]
  set violations [drt::detailed_route_num_drvs]
  utl::info FLW 962 "Routed [llength $rerouted] nets of $count violations again: $violations violations left."
}

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
if {$violations > 0 || ![design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco-failed.odb
  utl::error FLW 977 "The ECO ends with $violations routing violations or unrouted nets, see the 6_0_eco*_drc.rpt reports."
}

# HAND-OVER
# The revision then goes through the last-violation stage on its own extracted wires
# (last_fix.tcl with the ECO's names, flow/eco.mk), and eco_fill.tcl fills it.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_done.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_done.sdc
utl::info FLW 963 "ECO routed: $antenna_nets antenna nets left."
