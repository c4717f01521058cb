# SCAN CHAIN ORDER ON THE ROUTED REVISION
# A pass of the ECO's last-violation stage (flow/eco.mk) that runs in place of last_fix.tcl:
# each register that breaks its chain's zone order is taken out of its chain and put back in
# order (eco_scan.tcl), and the changed nets are listed for last_fix_route.tcl, which routes
# them in a session of its own; last_fix_finish.tcl then checks and extracts the result, and
# one more pass of last_fix.tcl repairs the new links. The repairs size registers up, and the
# legaliser may then move one far: in a build of the zone-ordered ECO, the repair on routed
# wires sized up track_offset[0] and threshold[14] in the north channel, and the legaliser
# put them 184 and 121 um away in the column gap between banks 0 and 1, below the north
# stack's top, so that chain 7 turned back across the stack at both.
set pass $::env(VID_FIX_PASS)
set stem_base $::env(VID_FIX_STEM)
set stem $stem_base$pass
set input $stem_base[expr {$pass - 1}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb $input.sdc
source $::env(VID_FLOW_DIR)/route.tcl
source $::env(VID_FLOW_DIR)/eco_route.tcl
source $::env(VID_FLOW_DIR)/eco_scan.tcl
set summary [open $::env(REPORTS_DIR)/${stem}.rpt w]

eco_route_snapshot
scan_read_chains
set moved [scan_restore_order]
set touched [eco_route_touched]
puts $summary "[llength $moved] registers put back in zone order ([join $moved {, }]) | [llength $touched] nets to route again"
close $summary
utl::info FLW 933 "[llength $moved] registers put back in zone order, [llength $touched] nets to route again."

# HAND-OVER, as last_fix.tcl's
set channel [open $::env(RESULTS_DIR)/${stem}_nets.txt w]
puts $channel [join $touched \n]
close $channel
orfs_write_db $::env(RESULTS_DIR)/${stem}_edited.odb
orfs_write_sdc $::env(RESULTS_DIR)/${stem}_edited.sdc
