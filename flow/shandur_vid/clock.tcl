set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro gets a leaf buffer of its own, a sibling of the ungated register leaf nearest
# its A_CLK pin: it takes that leaf's input net and stands beside that leaf's buffer, so
# A_CLK sees a leaf's arrival over a short wire. Hung on the leaf of most of its port
# registers instead, u_coef0 was clocked 0.36 ns after its first port register, because that
# leaf lay 1 mm from the pin and the wire slowed every sink on it. The ports' output gates
# get an early tree of their own, so their nets cannot serve. Leaves are taken by distance
# and then by name, and a parent at the fanout limit of 8 takes nothing more.
set fanout_limit 8
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_clk_regs$} [$net getName]]} { lappend leaves $net }
}
set joined 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  set choices {}
  foreach leaf $leaves {
    set leaf_buffer NULL
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    if {$leaf_buffer eq "NULL" || [$leaf_buffer findITerm A] eq "NULL"} continue
    set feed [[$leaf_buffer findITerm A] getNet]
    if {[llength [$feed getITerms]] - 1 >= $fanout_limit} continue
    lassign [$leaf_buffer getLocation] x y
    lappend choices [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$leaf getName] $leaf_buffer $feed]
  }
  if {[llength $choices] == 0} {
    utl::error FLW 924 "No clock leaf can feed $name."
  }
  lassign [lindex [lsort -integer -index 0 [lsort -index 1 $choices]] 0] distance leaf_name leaf_buffer feed

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$joined]
  set macro_net [odb::dbNet_create $block clknet_macro_$joined]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $macro_net
  [$inst findITerm A_CLK] connect $macro_net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 925 [format "%s/A_CLK on clkbuf_macro_%d, fed from %s beside %s, %.0f um from the pin." \
    $name $joined [$feed getName] [$leaf_buffer getName] [ord::dbu_to_microns $distance]]
  incr joined
}
if {$joined != 15} {
  utl::error FLW 926 "$joined macro clock pins joined, 15 expected."
}
global_connect

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which only the built tree
# gives, so the SDC is read again before timing repair. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(VID_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
source $::env(VID_FLOW_DIR)/repair.tcl
repair_without_chains
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
