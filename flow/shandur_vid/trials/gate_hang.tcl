# TRIAL c9, NOT SOURCED BY THE FLOW: CLOCK GATES ON EARLIER TREE NETS
# Run c9 (runs/c9-gate-nets.rst) sourced this file from clock.tcl, after the constraints are
# read again and the wires estimated, in a scratch copy of the flow. It was not kept: on the
# estimate the tree's skew fell only from 0.480 to 0.441 ns, since the late gated registers of
# the routed design come from wires that the estimate does not see.
#
# The tree builder balances each clock gate's CLK against the register leaves, as a sink of
# its top tree. Each gate whose registers arrive later than the free registers near it is hung
# on a net of the free tree that arrives earlier by that much, taken among the nets whose
# driver stands near the gate and has room under the fanout limit. The buffers that then drive
# nothing are removed. Arrivals are the estimate's at the slow corner, read after the SDC; two
# rounds, since each move shifts the other sinks a little. Hook scripts are sourced inside a
# procedure, so the settings are global.

set ::vid_gate_fanout_limit 8
set ::vid_gate_radius 250.0      ;# um: free registers that give a gate's reference
set ::vid_gate_reach 300.0       ;# um: farthest driver that may take a gate
set ::vid_gate_wire 0.00015      ;# ns per um of added wire, a rough allowance
set ::vid_gate_least 0.05        ;# ns: a gate whose registers are within this is left

proc vid_gate_is_gate {inst} { return [string match *gcp* [[$inst getMaster] getName]] }

proc vid_gate_out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc vid_gate_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc vid_gate_pass {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  set ins 0
  set outs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr ins }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outs }
  }
  return [expr {$ins == 1 && $outs == 1}]
}

proc vid_gate_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 990 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 991 "No arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $value."
  }
  return $value
}

# Walks clk from its port: free register clock pins, free tree nets (driven by a buffer and
# under no gate), and each gate with the register clock pins below it.
proc vid_gate_walk {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set ::vid_free_sinks {}
  set ::vid_free_nets {}
  array unset ::vid_gated
  set pending [list [list $port_net ""]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gate
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {$gate eq "" && [llength [$net getBTerms]] == 0} { lappend ::vid_free_nets $net }
    foreach iterm [vid_gate_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[vid_gate_is_gate $inst] && $pin eq "CLK"} {
        if {$gate eq ""} {
          set ::vid_gated([$inst getName]) {}
          lappend pending [list [vid_gate_out_net $inst] [$inst getName]]
        } else {
          lappend pending [list [vid_gate_out_net $inst] $gate]
        }
      } elseif {[vid_gate_pass $inst]} {
        lappend pending [list [vid_gate_out_net $inst] $gate]
      } elseif {[[$inst getMaster] isSequential] && $pin eq "CLK"} {
        if {$gate eq ""} { lappend ::vid_free_sinks $iterm } else { lappend ::vid_gated($gate) $iterm }
      }
    }
  }
}

proc vid_gate_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc vid_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Removes buffers whose output drives nothing, up the tree from the given net.
proc vid_gate_sweep {net} {
  set removed 0
  while {$net ne "NULL" && [llength [vid_gate_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [vid_gate_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![vid_gate_pass $inst]} break
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc vid_gate_round {round} {
  set block [ord::get_db_block]
  vid_gate_walk
  set free {}
  foreach iterm $::vid_free_sinks {
    lassign [$iterm getAvgXY] found x y
    lappend free [list $x $y [vid_gate_arrival $iterm]]
  }
  set global [vid_gate_median [lmap entry $free {lindex $entry 2}]]
  set candidates {}
  foreach net $::vid_free_nets {
    set driver [vid_gate_driver $net]
    if {$driver eq "NULL" || ![vid_gate_pass [$driver getInst]]} continue
    if {[llength [vid_gate_loads $net]] >= $::vid_gate_fanout_limit} continue
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net $x $y [vid_gate_arrival $driver]]
  }
  set moved 0
  set swept 0
  set old_nets {}
  foreach gate [lsort [array names ::vid_gated]] {
    set inst [$block findInst $gate]
    set clock [$inst findITerm CLK]
    set sinks $::vid_gated($gate)
    if {[llength $sinks] == 0} continue
    lassign [$clock getAvgXY] found gx gy
    set gate_arrival [vid_gate_arrival $clock]
    set late [vid_gate_median [lmap iterm $sinks {vid_gate_arrival $iterm}]]
    set near {}
    set radius [ord::microns_to_dbu $::vid_gate_radius]
    foreach entry $free {
      lassign $entry x y arrival
      if {abs($x - $gx) + abs($y - $gy) <= $radius} { lappend near $arrival }
    }
    set reference [expr {[llength $near] >= 8 ? [vid_gate_median $near] : $global}]
    set excess [expr {$late - $reference}]
    if {$excess < $::vid_gate_least} {
      utl::info FLW 992 [format "%s: registers at %.3f ns, free registers near it at %.3f ns; left." \
        $gate $late $reference]
      continue
    }
    set wanted [expr {$gate_arrival - $excess}]
    set old_net [$clock getNet]
    set best {}
    foreach entry $candidates {
      lassign $entry net x y arrival
      if {[$net getId] == [$old_net getId]} continue
      if {[llength [vid_gate_loads $net]] >= $::vid_gate_fanout_limit} continue
      set distance [expr {[ord::dbu_to_microns [expr {abs($x - $gx) + abs($y - $gy)}]]}]
      if {$distance > $::vid_gate_reach} continue
      if {[behind_macro $x $y $gx $gy]} continue
      set error [expr {abs($arrival + $distance * $::vid_gate_wire - $wanted)}]
      lappend best [list $error $distance [$net getName] $net $arrival]
    }
    if {[llength $best] == 0} {
      utl::warn FLW 993 "$gate: no free tree net within $::vid_gate_reach um can take it."
      continue
    }
    lassign [lindex [lsort -real -index 0 [lsort -real -index 1 $best]] 0] error distance name net arrival
    if {$error >= abs($gate_arrival - $wanted)} {
      utl::info FLW 994 [format "%s: no net nearer %.3f ns than its own %.3f ns; left." $gate $wanted $gate_arrival]
      continue
    }
    $clock disconnect
    $clock connect $net
    lappend old_nets [$old_net getName]
    incr moved
    utl::info FLW 995 [format "Round %d: %s (registers %.3f ns, free near %.3f ns, CLK %.3f ns) moved to %s, %.3f ns at its driver %.0f um away." \
      $round $gate $late $reference $gate_arrival $name $arrival $distance]
  }
  foreach name $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { incr swept [vid_gate_sweep $net] }
  }
  utl::info FLW 996 "Round $round: $moved clock gates moved, $swept buffers that drove nothing removed."
  return $moved
}

# behind_macro as in the ECO: both L-shaped paths cross a macro.
set ::macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc vid_gate_crosses {x0 y0 x1 y1} {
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
  set across_first [expr {[vid_gate_crosses $x0 $y0 $x1 $y0] || [vid_gate_crosses $x1 $y0 $x1 $y1]}]
  set up_first [expr {[vid_gate_crosses $x0 $y0 $x0 $y1] || [vid_gate_crosses $x0 $y1 $x1 $y1]}]
  return [expr {$across_first && $up_first}]
}

for {set round 1} {$round <= 2} {incr round} {
  if {[vid_gate_round $round] == 0} break
  estimate_parasitics -placement
}
