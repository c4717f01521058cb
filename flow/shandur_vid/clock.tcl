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
  if {[ord::dbu_to_microns $distance] > 150} {
    utl::error FLW 936 "The nearest free clock leaf of $name lies [ord::dbu_to_microns $distance] um from its pin."
  }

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

# CLOCK FANOUT
# The tree builder put no stage between the root of a small gated branch and its 16 leaves
# (clkbuf_0 of u_decompose s9_clk, run c5), over the Liberty fanout limit of 8, which holds
# on clocks too. Such a buffer keeps its first 8 loads from the west, and a sibling on the
# same input net, placed at the middle of the rest, takes each further 8.
set split 0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$inst findITerm A] eq "NULL"} continue
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $fanout_limit} continue
  set feed [[$inst findITerm A] getNet]
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  for {set first $fanout_limit} {$first < [llength $loads]} {incr first $fanout_limit} {
    set group [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
    set sibling [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split]
    set sibling_net [odb::dbNet_create $block clknet_split_$split]
    $sibling_net setSigType CLOCK
    [$sibling findITerm A] connect $feed
    [$sibling findITerm X] connect $sibling_net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $sibling_net
      incr sum_x $x
      incr sum_y $y
    }
    $sibling setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $sibling setPlacementStatus PLACED
    utl::info FLW 934 "[$inst getName]: [llength $group] of [llength $loads] loads moved to clkbuf_split_$split."
    incr split
  }
  if {[llength [$feed getITerms]] - 1 > $fanout_limit} {
    utl::error FLW 935 "Splitting [$inst getName] put [$feed getName] over the fanout limit."
  }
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
