set block [ord::get_db_block]

# MACRO CLOCK PINS
# A macro joins the leaf that clocks most of its port registers: the registers on its
# address, data, lane and strobe pins for a view macro, and the set load register bits that
# take its output for a coefficient macro. The ports' output gates get an early tree of
# their own, so their nets would clock a macro about 1 ns ahead of its port.
proc majority_leaf {pattern {low 0} {high 1000000}} {
  array set count {}
  foreach flop [[ord::get_db_block] getInsts] {
    set bit 0
    if {![regexp $pattern [$flop getName] -> bit]} continue
    if {$bit eq ""} { set bit 0 }
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin ne "NULL" && $bit >= $low && $bit <= $high} {
      incr count([$clock_pin getNet])
    }
  }
  set net "NULL"
  set best 0
  foreach leaf [array names count] {
    if {$count($leaf) > $best} { set net $leaf; set best $count($leaf) }
  }
  return $net
}
set joined 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^(u_ring_b\d+_g\d+)\.} $name -> port]} {
    set net [majority_leaf "^$port\\.macro_"]
  } elseif {[regexp {u_coef(\d+)\.u_macro$} $name -> macro]} {
    set net [majority_leaf {^u_control\.u_coef_store\.coef_load_data\\\[(\d+)\\\]} \
      [expr {56 * $macro}] [expr {56 * $macro + 55}]]
  } else {
    utl::error FLW 923 "Macro $name has no clock rule."
  }
  if {$net eq "NULL"} {
    utl::error FLW 924 "No clock net found for $name."
  }
  [$inst findITerm A_CLK] connect $net
  utl::info FLW 925 "$name/A_CLK on [$net getName]."
  incr joined
}
if {$joined != 15} {
  utl::error FLW 926 "$joined macro clock pins joined, 15 expected."
}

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
