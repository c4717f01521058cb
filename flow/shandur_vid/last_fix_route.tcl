# After last_fix.tcl, in a session of its own: the nets that it changed are routed again.
set stem [expr {[info exists ::env(VID_FIX_STEM)] ? $::env(VID_FIX_STEM) : "5_2_route_fix"}]$::env(VID_FIX_PASS)
source $::env(SCRIPTS_DIR)/load.tcl
load_design ${stem}_edited.odb ${stem}_edited.sdc
source $::env(VID_FLOW_DIR)/route.tcl
source $::env(VID_FLOW_DIR)/eco_route.tcl
# The ECO (its clock tree frozen, VID_FIX_CLOCK_LEAVES = 0) routes the changed nets guided by a
# global route of every net, as eco.tcl does: in its trial, the nets of base cells that the
# legaliser moved, routed alone among the others' wires, detoured (a scan enable fanout net
# from 14 to 588 fF, slews of 3.9 ns, setup -2.15 ns).
if {[info exists ::env(VID_FIX_CLOCK_LEAVES)] && !$::env(VID_FIX_CLOCK_LEAVES)} {
  set ::eco_route_among_all 1
}
set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/${stem}.rpt a]

set channel [open $::env(RESULTS_DIR)/${stem}_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
# A net that the edit left without a wire is routed too, though its pins did not change. In
# the ECO's third pass, the setup repair tried sizes on three nets' cells and kept none, so
# that last_fix.tcl listed no net, yet those three nets (_28209_, _28214_ and
# u_ingress.position[10]) came out without wires, and last_fix_finish.tcl stopped on open
# nets (FLW-0943).
set listed {}
foreach name $names { dict set listed $name 1 }
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $listed [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  utl::info FLW 909 "[$net getName] has lost its wire and is routed again."
  lappend names [$net getName]
}
eco_route_snapshot
foreach name $names {
  if {![info exists ::eco_route_pins($name)]} {
    utl::error FLW 946 "Net $name of the list is not in the database."
  }
  unset ::eco_route_pins($name)
}
# Every cell is locked while the diodes of the antenna repair find their sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set rerouted [eco_route_reroute ${stem} -droute_end_iter 64 -verbose 1]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts $summary "rerouted [llength $rerouted] nets"
close $summary

# HAND-OVER
# last_fix_finish.tcl routes the nets of any router violation again in a new session (see
# eco_finish.tcl for why), extracts the result and reports it.
if {[llength $rerouted]} {
  file copy -force $::env(REPORTS_DIR)/${stem}_drc.rpt $::env(RESULTS_DIR)/${stem}_routed_drc.rpt
} else {
  close [open $::env(RESULTS_DIR)/${stem}_routed_drc.rpt w]
}
orfs_write_db $::env(RESULTS_DIR)/${stem}_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/${stem}_routed.sdc
