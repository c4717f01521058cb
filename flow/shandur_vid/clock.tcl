set block [ord::get_db_block]

# MACRO CLOCK PINS
# A view macro joins the net that feeds its port's output gate. A coefficient macro joins
# the leaf that clocks most of the set load register bits it drives.
proc clock_net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 922 "No instance $inst_name for a macro clock."
  }
  return [[$inst findITerm $pin] getNet]
}
set joined 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^(u_ring_b\d+_g\d+)\.} $name -> port]} {
    set net [clock_net_of $port.u_output_gate.u_cell CLK]
  } elseif {[regexp {u_coef(\d+)\.u_macro$} $name -> macro]} {
    array unset count
    foreach flop [$block getInsts] {
      if {[regexp {^u_control\.u_coef_store\.coef_load_data\\\[(\d+)\\\]} [$flop getName] -> bit]
          && $bit / 56 == $macro} {
        incr count([[$flop findITerm CLK] getNet])
      }
    }
    set net "NULL"
    set best 0
    foreach leaf [array names count] {
      if {$count($leaf) > $best} { set net $leaf; set best $count($leaf) }
    }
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
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
