set block [ord::get_db_block]

# PORTS IN THEIR CHANNELS
# The global placer measures a net straight across a macro stack, so it spreads some of a
# ring port's registers into the channel on the far side of the stack, and every such net is
# then routed around the stack through a column gap. After global placement each port cell
# outside its macro's pin side is moved to that side, within its column, and the detailed
# placer legalises it there.
set stack_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend stack_tops [[$inst getBBox] yMax] }
}
set stack_tops [lsort -integer -unique $stack_tops]
proc stack_zone {y} {
  set zone 0
  foreach top $::port_stack_tops {
    if {$y >= $top} { incr zone }
  }
  return $zone
}
set ::port_stack_tops $stack_tops

set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout [expr {round(($::env(VID_HALO_PINS) + 1.0) * $dbu)}]
array unset ::port_place
foreach macro [$block getInsts] {
  if {![regexp {^(u_ring_b\d+_g\d+)\.} [$macro getName] -> port] || ![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set target_y [expr {[$box yMax] + $keepout}]
  } else {
    set target_y [expr {[$box yMin] - $keepout - $row_height}]
  }
  set ::port_place($port.) [list [$box xMin] [$box xMax] $target_y [stack_zone $target_y]]
}
if {[array size ::port_place] != 12} {
  utl::error FLW 940 "Found [array size ::port_place] view ring macros, 12 expected."
}

proc port_of_name {name} {
  foreach port [array names ::port_place] {
    if {[string first $port $name] == 0} { return $port }
  }
  return ""
}
proc move_to_port {inst port} {
  lassign $::port_place($port) left right target_y zone
  lassign [$inst getLocation] x y
  if {[stack_zone $y] == $zone} { return 0 }
  set x [expr {max($left, min($x, $right - [[$inst getMaster] getWidth]))}]
  $inst setLocation $x $target_y
  return 1
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set port [port_of_name [$inst getName]]
  if {$port ne ""} { incr moved [move_to_port $inst $port] }
}

# The gates in front of these registers carry synthesis names, so a gate that drives only
# one port's cells is moved to that port's side as well, two levels deep.
proc sole_port {inst} {
  set owner ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set name [[$load getInst] getName]
      if {[info exists ::port_of($name)]} {
        set port $::port_of($name)
      } else {
        set port [port_of_name $name]
      }
      if {$port eq "" || ($owner ne "" && $owner ne $port)} { return "" }
      set owner $port
    }
  }
  return $owner
}
array unset ::port_of
for {set level 0} {$level < 2} {incr level} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [port_of_name [$inst getName]] ne ""} continue
    set port [sole_port $inst]
    if {$port ne ""} { lappend found $inst $port }
  }
  foreach {inst port} $found {
    set ::port_of([$inst getName]) $port
    incr moved [move_to_port $inst $port]
  }
}
utl::info FLW 941 "Moved $moved ring port cells to their macros' pin sides."

source $::env(VID_FLOW_DIR)/scan.tcl
