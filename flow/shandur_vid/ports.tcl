set block [ord::get_db_block]

# RING PORTS IN THEIR CHANNELS
# The global placer measures a net straight across a macro stack, so it spreads some of a
# ring port's registers into the channel on the far side of the stack, and every such net is
# then routed around the stack through a column gap. After global placement each port cell
# that lies outside its macro's pin side is moved to that side, within its column, and the
# detailed placer legalises it there.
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
set keepout [expr {round(($::env(VID_HALO_PINS) + 1.0) * $dbu)}]
set moved 0
set ports 0
foreach macro [$block getInsts] {
  if {![regexp {^(u_ring_b\d+_g\d+)\.} [$macro getName] -> port] || ![[$macro getMaster] isBlock]} continue
  incr ports
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set target_y [expr {[$box yMax] + $keepout}]
  } else {
    set target_y [expr {[$box yMin] - $keepout - [[[lindex [$block getRows] 0] getSite] getHeight]}]
  }
  set target_zone [stack_zone $target_y]
  set port_zone($port) $target_zone
  set port_place($port) [list [$box xMin] [$box xMax] $target_y]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq [$macro getMaster] || ![string match "$port.*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {[stack_zone $y] == $target_zone} continue
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    $inst setLocation $x $target_y
    incr moved
  }
}
if {$ports != 12} {
  utl::error FLW 940 "Found $ports view ring macros, 12 expected."
}

# The gates in front of a port's registers carry synthesis names, so a gate that drives
# only one port's cells is moved to that port's side as well, two levels deep.
proc sole_port {inst} {
  set owner ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set name [[$load getInst] getName]
      if {[info exists ::port_of($name)]} {
        set port $::port_of($name)
      } elseif {![regexp {^(u_ring_b\d+_g\d+)\.} $name -> port]} {
        return ""
      }
      if {$owner ne "" && $owner ne $port} { return "" }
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
    if {[$master isBlock] || [$master isSequential] || [regexp {^u_ring_b\d+_g\d+\.} [$inst getName]]} continue
    set port [sole_port $inst]
    if {$port ne ""} { lappend found $inst $port }
  }
  foreach {inst port} $found {
    set ::port_of([$inst getName]) $port
    if {[stack_zone [lindex [$inst getLocation] 1]] == $port_zone($port)} continue
    lassign $port_place($port) left right target_y
    set x [expr {max($left, min([lindex [$inst getLocation] 0], $right - [[$inst getMaster] getWidth]))}]
    $inst setLocation $x $target_y
    incr moved
  }
}
utl::info FLW 941 "Moved $moved ring port cells to their macros' pin sides."

source $::env(VID_FLOW_DIR)/scan.tcl
