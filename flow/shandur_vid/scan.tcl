set block [ord::get_db_block]

# This file serves two hooks. At the floorplan it swaps every flop for a scan flop, and after
# global placement it stitches the chains.

# SCAN FLOPS
# scan_replace runs before the power grid is built, since it crashes on a design that has one.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst isPlaced]} { set placed 1; break }
}
if {!$placed} {
  scan_replace
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} { lappend plain "[$inst getName] ($master)" }
  }
  if {[llength $plain]} {
    utl::error FLW 910 "[llength $plain] registers have no scan flop, such as [lindex $plain 0]."
  }
  return
}

# CHAINS BY CLOCK
# Chains 0 to 7 take the clk registers in eight stripes from south to north, and chain 8 the
# pclk registers, so no chain mixes clocks and none needs a lockup latch.
set core_chains [expr {$::env(VID_SCAN_CHAINS) - 1}]
set domains [list clk $core_chains pclk 1]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
array unset domain_of
foreach {clock count} $domains {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[info exists domain_of($inst)] && $domain_of($inst) ne $clock} {
      utl::error FLW 911 "[$inst getName] is clocked by both $domain_of($inst) and $clock."
    }
    set domain_of($inst) $clock
  }
}
foreach inst $scan_flops {
  if {![info exists domain_of($inst)]} {
    utl::error FLW 912 "[$inst getName] is clocked by neither clk nor pclk."
  }
}

# ZONES
# The macro stacks split the core into the south channel, the band and the north channel. A
# chain link across a stack is routed through a column gap, so the chains order their flops
# zone by zone and cross each stack at most once.
set stack_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend stack_tops [[$inst getBBox] yMax] }
}
set stack_tops [lsort -integer -unique $stack_tops]
proc zone_of {inst} {
  set y [lindex [$inst getLocation] 1]
  set zone 0
  foreach top $::scan_stack_tops {
    if {$y >= $top} { incr zone }
  }
  return $zone
}
set ::scan_stack_tops $stack_tops

# Each stripe runs east along its lower half and back west along its upper half within each
# zone, so a chain starts and ends near its ports on the west edge.
set chains {}
foreach {clock count} $domains {
  set members {}
  foreach inst $scan_flops {
    if {$domain_of($inst) eq $clock} { lappend members [list $inst [$inst getLocation] [zone_of $inst]] }
  }
  set members [lsort -integer -index 2 [lsort -integer -index {1 1} $members]]
  set total [llength $members]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set chain {}
    foreach zone [lsort -integer -unique [lmap member [lrange $members $first $last] {lindex $member 2}]] {
      set part [lsearch -all -inline -integer -index 2 [lrange $members $first $last] $zone]
      set middle [expr {[llength $part] / 2}]
      set lower [lsort -integer -index {1 0} [lrange $part 0 [expr {$middle - 1}]]]
      set upper [lsort -integer -decreasing -index {1 0} [lrange $part $middle end]]
      foreach member [concat $lower $upper] { lappend chain [lindex $member 0] }
    }
    lappend chains $chain
  }
}

# CHAIN ENDS
# A chain never ends on the first stage of a synchronizer, whose flop keeps that name in the
# vid_sync and vid_reset_sync wrappers.
set index 0
foreach chain $chains {
  set tail ""
  foreach inst [lreverse $chain] {
    if {![string match *first_stage* [$inst getName]]} { set tail $inst; break }
  }
  if {$tail eq ""} {
    utl::error FLW 913 "Chain $index holds only synchronizer first stages."
  }
  set position [lsearch -exact $chain $tail]
  lset chains $index [concat [lreplace $chain $position $position] [list $tail]]
  incr index
}

# STITCHING
# The scan ports stand in the RTL with scan_out tied low. Every port keeps a buffer of its
# own, the one that buffer_ports gave it or a new one.
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
proc is_buffer {inst} { return [string match sg13g2_buf_* [[$inst getMaster] getName]] }
proc new_buffer {name location} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc inner_net {port name location} {
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} { return [[[$iterm getInst] findITerm X] getNet] }
  }
  set buffer [new_buffer $name $location]
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create [ord::get_db_block] "${name}_out"]
  [$buffer findITerm X] connect $net
  return $net
}
proc drive_port {port name location net} {
  set driver "NULL"
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL" && [is_buffer $driver]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
  } else {
    set tie_net [$port getNet]
    set driver [new_buffer $name $location]
    [$driver findITerm X] connect [$port getNet]
  }
  foreach iterm [$tie_net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
  }
  [$driver findITerm A] connect $net
}

set scan_enable [inner_net [$block findBTerm scan_en] scan_en_buffer [[lindex $scan_flops 0] getLocation]]

set index 0
foreach chain $chains {
  set head [lindex $chain 0]
  set tail [lindex $chain end]
  set previous [inner_net [$block findBTerm "scan_in\[$index\]"] "scan_in_buffer_$index" [$head getLocation]]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [net_of $inst Q]
  }
  drive_port [$block findBTerm "scan_out\[$index\]"] "scan_out_buffer_$index" [$tail getLocation] $previous
  utl::info FLW 914 "Chain $index: [llength $chain] registers, [$head getName] to [$tail getName]."
  incr index
}
