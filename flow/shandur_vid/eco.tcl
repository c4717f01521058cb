source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source $::env(VID_FLOW_DIR)/route.tcl
source $::env(VID_FLOW_DIR)/eco_route.tcl
source $::env(VID_FLOW_DIR)/repair.tcl
source $::env(VID_FLOW_DIR)/eco_place.tcl
source $::env(VID_FLOW_DIR)/eco_scan.tcl
# Route guides of the edited nets come from a global route of every net (see eco_route.tcl).
set ::eco_route_among_all 1
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set start [clock seconds]

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "The patch names net $name, which the database does not have."
  }
  return $net
}

proc new_cell {name master x y pins} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 971 "Cell $name ($master) could not be made."
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach {pin net} $pins {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 979 "Cell $name has no pin $pin."
    }
    $iterm connect [net_named $net]
  }
  set ::created([$cell getName]) 1
  return $cell
}

# ROOM
# The fill cells give up their sites to the new cells and are placed again after routing.
remove_fillers
set base_cells [llength [$block getInsts]]
foreach inst [$block getInsts] { set start_place([$inst getName]) [$inst getLocation] }
eco_route_snapshot

# NEW LOGIC
array set created {}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 972 "Net $name of the patch is already in the database."
  }
  odb::dbNet_create $block $name
}
foreach cell $eco_cells {
  new_cell {*}$cell
}

# NEW REGISTERS
# A new register's clock leaf and its place in a scan chain are chosen once the legaliser has
# placed it (CLOCK LEAVES and SCAN CHAINS below).
set new_registers {}
foreach flop $eco_flops {
  lassign $flop name master x y pins peers
  set register [new_cell $name $master $x $y $pins]
  lappend new_registers [list [$register getName] $peers]
}

# REWIRING
set released {}
set rewired_inputs {}
foreach change $eco_rewire {
  lassign $change name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "The patch names cell $name, which the database does not have."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 979 "Cell $name has no pin $pin."
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_named $net]
  if {$old ne "NULL"} {
    lappend released $old
  }
  if {[$iterm isInputSignal]} {
    lappend rewired_inputs $iterm
  }
}


# SWEEP
# A gate whose output lost its last load goes, with any antenna diode on that output, and the
# nets it read are looked at in turn. Registers, clock cells and macros stay.
proc is_diode {inst} { return [string match sg13g2_antenna* [[$inst getMaster] getName]] }
proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { incr loads }
  }
  return $loads
}
# A diode on a swept net is not removed: it joins the rewired gate input nearest to it, whose
# wire now starts there. The antenna repair names its diodes after their count, so a removed
# diode would make it reuse a name that is taken, and it stops with a segmentation fault.
proc keep_diode {diode iterm} {
  lassign [$diode getLocation] diode_x diode_y
  set nearest NULL
  set distance 0
  foreach input $::rewired_inputs {
    if {[$input getNet] eq "NULL"} continue
    lassign [[$input getInst] getLocation] x y
    set d [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
    if {$nearest eq "NULL" || $d < $distance} {
      set nearest $input
      set distance $d
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 980 "Diode [$diode getName] lost its net and no rewired input is left for it."
  }
  $iterm disconnect
  $iterm connect [$nearest getNet]
  incr ::kept_diodes
}
set kept_diodes 0
# Nets go by name in the work list, since a net may be listed twice and destroyed once.
set removed {}
set pending {}
foreach net $released {
  lappend pending [$net getName]
}
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [loads_of $net] > 0 || [$net getSigType] eq "CLOCK"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} continue
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [info exists created([$driver getName])]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [[$iterm getNet] getName] }
  }
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      keep_diode [$iterm getInst] $iterm
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
utl::info FLW 976 "Swept [llength $removed] cells that lost their loads; $kept_diodes diodes of their nets moved to rewired inputs."

# PLACEMENT
# Every other cell is locked around the legaliser, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists created([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
eco_legalise $locked
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CLOCK LEAVES
# Each new register takes a clock leaf of its peers' clock that has room under the library's
# fanout limit. The leaves are the peers' own and every other leaf that the tree builder made
# under the same root net (clknet_leaf_<n>_<root>), since they are balanced alike. The leaf is
# chosen from the register's legalised place: in release 1.3's ECO it was chosen from the
# patch's place, and the legaliser then put track_tie_blocked 180 um further west, on a leaf
# whose other registers stood 1,000 um east (clock pin slew 187.5 ps for 150).
# Preferred, in this order: a leaf whose buffer is not behind a macro as seen from the
# register, a leaf that drives registers only, and the nearest pin. In the trial of the new
# ECO form, eight new registers stood in the north channel and the nearest buffers with room
# were below the north stack: the leaf's new wire crossed the stack over its Metal5 straps and
# kept 6 shorts after every reroute.
set fanout_limit 8
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# whether a wire between two points must cross a macro: both L-shaped paths between them, one
# starting across and one starting up, run through one, sampled every 5 um (a macro is 118 um
# high or more). A straight line was used before, and a register in the north channel just
# above the top of a stack then saw every leaf along the channel as behind the stack, and took
# one 570 um away down a column gap (trial of this change, on release 1.3's base).
proc crosses_macro {x0 y0 x1 y1} {
  set steps [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / 5000))}]
  for {set i 0} {$i <= $steps} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]
    foreach box $::macro_boxes {
      lassign $box x_min y_min x_max y_max
      if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} { return 1 }
    }
  }
  return 0
}
proc behind_macro {x0 y0 x1 y1} {
  set across_first [expr {[crosses_macro $x0 $y0 $x1 $y0] || [crosses_macro $x1 $y0 $x1 $y1]}]
  set up_first [expr {[crosses_macro $x0 $y0 $x0 $y1] || [crosses_macro $x0 $y1 $x1 $y1]}]
  return [expr {$across_first && $up_first}]
}
# A load that drives nothing is one of the tree builder's dummy loads (clkload<n>), which
# balance a leaf: it counts towards the fanout limit, but the leaf still drives registers only.
# In release 1.3's ECO these leaves ranked behind every leaf without one, so that seven of
# the eight north-channel registers took leaves 500 to 1,000 um away while four leaves beside
# them (clknet_leaf_114 to 116 and 124 of clk_regs) had eleven free places.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return 0 }
  }
  return 1
}
array set leaves_of_root {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
    lappend leaves_of_root($root) $net
  }
}
foreach entry $new_registers {
  lassign $entry name peers
  set register [$block findInst $name]
  lassign [$register getLocation] x y
  set candidates {}
  foreach peer_name $peers {
    set net [[[$block findInst $peer_name] findITerm CLK] getNet]
    lappend candidates $net
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
      set candidates [concat $candidates $leaves_of_root($root)]
    }
  }
  # A net that also drives clock buffers or gates is taken only where no leaf has room. The
  # candidates are sorted by that, then by the distance to the leaf's nearest pin and by
  # name, so that the order does not depend on handles; the first whose buffer is not behind
  # a macro is taken.
  set ranked {}
  foreach net [lsort -unique $candidates] {
    if {[llength [$net getITerms]] - 1 >= $fanout_limit} continue
    set only_registers 1
    set leaf_buffer NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]
          && ![drives_nothing $inst]} {
        set only_registers 0
      }
      if {[$iterm isOutputSignal]} { set leaf_buffer $inst }
    }
    if {$leaf_buffer eq "NULL"} continue
    lassign [$leaf_buffer getLocation] buffer_x buffer_y
    # the new wire joins the leaf's nearest pin
    set distance {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set d [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance eq {} || $d < $distance} { set distance $d }
    }
    lappend ranked [list [expr {1 - $only_registers}] $distance [$net getName] $buffer_x $buffer_y]
  }
  set ranked [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $ranked]]]
  if {[llength $ranked] == 0} {
    utl::error FLW 973 "No clock leaf beside [$register getName] has room for it."
  }
  set leaf NULL
  foreach choice $ranked {
    lassign $choice not_only distance net_name buffer_x buffer_y
    if {![behind_macro $x $y $buffer_x $buffer_y]} {
      set leaf [$block findNet $net_name]
      break
    }
  }
  if {$leaf eq "NULL"} {
    lassign [lindex $ranked 0] not_only distance net_name
    set leaf [$block findNet $net_name]
    utl::warn FLW 982 "[$register getName] takes [$leaf getName], whose buffer is behind a macro."
  }
  [$register findITerm CLK] connect $leaf
  utl::info FLW 988 [format "%s at (%.1f, %.1f) um on clock net %s, whose nearest pin is %.1f um away." \
    [$register getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$leaf getName] \
    [ord::dbu_to_microns $distance]]
}

# SCAN CHAINS
# Each new register joins a chain of its own clock at the link that keeps the chain in zone
# order and adds the least wire (eco_scan.tcl), at its legalised place.
scan_read_chains
foreach entry $new_registers {
  scan_insert [$block findInst [lindex $entry 0]]
}

# REPAIR
# The patch comes from synthesis without buffers, and its registers sit beside the tracker,
# far from the register write path. Its nets are buffered and repaired on placement estimates
# while every other net is held by dont_touch, so that the base's nets keep their routing.
source $::env(PLATFORM_DIR)/setRC.tcl
set held {}
set open_nets [eco_route_touched]
foreach name $open_nets { set open_net($name) 1 }
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists open_net([$net getName])] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] { set before_repair([$inst getName]) [[$inst getMaster] getName] }
estimate_parasitics -placement
repair_design -verbose
# Only sizing and buffering: the other moves reconnect pins of held nets (ODB-0372).
repair_timing -setup -setup_margin 0.1 -repair_tns 20 -sequence "sizeup,buffer" -skip_last_gasp -verbose
if {[catch {repair_timing -hold -hold_margin 0.05 -verbose} message]} {
  utl::warn FLW 981 "Hold repair stopped on a held net: $message"
}
foreach net $held { $net setDoNotTouch 0 }

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_repair($name)] && $before_repair($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![info exists before_repair($name)]} {
    set ::created($name) 1
  }
}
eco_legalise $locked
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTING
# Every cell is locked while the diodes of the antenna repair find their sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set rerouted [eco_route_reroute 6_0_eco -droute_end_iter 64 -verbose 1]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# REPAIR ON ROUTED WIRES
# The first repair reads placement estimates, which do not see where the routes go. One more
# round reads the routed revision's extracted wires at the slow and fast corners, as sign-off
# does, with only the nets of the first round open, and the nets that it changes are routed
# again.
write_db $::env(OBJECTS_DIR)/6_0_eco_routed.odb
estimate_parasitics -placement
foreach {corner spef} [eco_route_extract $::env(OBJECTS_DIR)/6_0_eco_routed.odb 6_0_eco_routed] {
  read_spef -corner $corner $spef
}
eco_route_snapshot
array unset open_net
foreach name $rerouted { set open_net($name) 1 }
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists open_net([$net getName])] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
array unset before_repair
foreach inst [$block getInsts] { set before_repair([$inst getName]) [[$inst getMaster] getName] }
# After the antenna repair the resizer builds buffer trees from the router's routes, which
# do not have the ECO's new nets (RSZ-0074 on eco_net_69 in a trial), so this round buffers
# only the drivers of slew and capacitance misses beside them, and sizes cells for setup.
repair_design -verbose
buffer_long_drivers eco_drive
repair_timing -setup -setup_margin 0.1 -repair_tns 20 -sequence "sizeup" -skip_last_gasp -verbose
if {[catch {repair_timing -hold -hold_margin 0.05 -verbose} message]} {
  utl::warn FLW 981 "Hold repair stopped on a held net: $message"
}
foreach net $held { $net setDoNotTouch 0 }
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_repair($name)] && $before_repair($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![info exists before_repair($name)]} {
    set ::created($name) 1
  }
}
eco_legalise $locked
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set again [eco_route_reroute 6_0_eco_2 -droute_end_iter 64 -verbose 1]
set rerouted [lsort -unique [concat $rerouted $again]]
# the router's last report
set last_report $::env(REPORTS_DIR)/[expr {[llength $again] ? "6_0_eco_2" : "6_0_eco"}]_drc.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set added [expr {[llength [$block getInsts]] - $base_cells + [llength $removed]}]
utl::info FLW 978 [format "ECO: %d cells added, %d swept, %d nets rerouted, %d s." \
  $added [llength $removed] [llength $rerouted] [expr {[clock seconds] - $start}]]

# FROZEN LIST
# Sign-off compares the revision with the base's final database, and reads a list of the
# cells that the ECO sweeps, of the registers that it hangs on the clock tree and of the base
# cells that its repairs resized and the legaliser then moved. The last are known only once
# the last-violation passes have run, so eco_fill.tcl writes the list from the swept cells
# and new registers written here and from every base cell's starting place.
set channel [open $::env(RESULTS_DIR)/6_0_eco_listed.txt w]
foreach name [lsort $removed] {
  puts $channel $name
}
foreach flop $eco_flops {
  puts $channel [lindex $flop 0]
}
close $channel
set channel [open $::env(RESULTS_DIR)/6_0_eco_start_places.txt w]
foreach name [lsort [array names start_place]] {
  puts $channel [list $name {*}$start_place($name)]
}
close $channel

# HAND-OVER
# The routed revision goes to eco_finish.tcl, which runs in a session of its own, with the
# router's last report. The router's violations there are routed again from a fresh session:
# in release 1.1's ECO, one net kept 8 Metal5 shorts when it was routed once more in this
# session, and lost them in a new one (runs/release-1.1.rst).
file copy -force $last_report $::env(RESULTS_DIR)/6_0_eco_routed_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_routed.sdc
