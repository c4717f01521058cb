# Scan chains of an edited database, for the ECO (eco.tcl, SCAN CHAINS) and its chain stage
# (eco_chains.tcl):
#
#   scan_read_chains        traces every chain from its scan_in port, and the zones
#   scan_insert REGISTER    puts a register that is on no chain into a chain of its clock
#   scan_remove REGISTER    takes a register out of its chain
#   scan_restore_order      takes out and puts back each register that breaks its chain's
#                           zone order; returns their names
#
# A register's zone is the number of macro tops below its origin, as in the scan rules of
# scripts/check_floorplan.py, and a chain's zones never fall. A register goes in at the link
# (a, b) of its clock's chains with zone(a) <= zone(r) <= zone(b) that adds the least wire,
# the Manhattan distance between origins: it takes the scan input and scan enable nets of b
# (behind any hold buffers on the link), and b's scan input moves to its output.

proc zone_of {inst} {
  set y [lindex [$inst getLocation] 1]
  set zone 0
  foreach top $::scan_macro_tops {
    if {$y >= $top} { incr zone }
  }
  return $zone
}
proc scan_distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}
# Buffers and delay cells pass a chain on (the hold repair puts them on its links).
proc passes_scan {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
# the registers whose scan input is on a net, through buffers and delay cells
proc scan_loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[passes_scan $inst] && [output_net_of $inst] ne "NULL"} {
      set found [concat $found [scan_loads_of [output_net_of $inst]]]
    }
  }
  return $found
}
# the port at the root of a clock pin's tree, through buffers and clock gates
proc clock_root_of {iterm} {
  for {set i 0} {$i < 64} {incr i} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set pin [expr {[string match *gcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $pin]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# A new register's scan enable: the net of its successor's, where that net has room under the
# library's fanout limit and reaches enables of the register's clock alone, or else the
# nearest such net of the scan_en tree. A register that was on a chain keeps its own. In run
# e7, pass 4 gave two registers their successors' net, which then drove 9 pins, and sign-off
# failed on its fanout; and the last-violation passes sized up fanout6816, a buffer whose net
# also reaches pclk enables, after new registers had joined the tree below it, so that scan_en
# met hold at three pclk enables by -0.034 ns.
set ::scan_fanout_limit 8
proc scan_enable_fits {net clock} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[passes_scan $inst]} {
      set below [output_net_of $inst]
      if {$below ne "NULL" && ![scan_enable_fits $below $clock]} { return 0 }
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [clock_root_of $clock_pin] ne $clock} { return 0 }
  }
  return [expr {$loads < $::scan_fanout_limit}]
}
proc scan_enable_net {register successor clock} {
  set own [[$successor findITerm SCE] getNet]
  if {[scan_enable_fits $own $clock]} { return $own }
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm scan_en] getNet]]
  set best NULL
  set best_distance 0
  lassign [$register getLocation] x y
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[$iterm isInputSignal] && [passes_scan [$iterm getInst]] && [output_net_of [$iterm getInst]] ne "NULL"} {
        lappend pending [output_net_of [$iterm getInst]]
      }
    }
    if {$driver eq "NULL" || ![scan_enable_fits $net $clock]} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::warn FLW 937 "No net of the scan_en tree has room for [$register getName]; it takes its successor's."
    return $own
  }
  return $best
}

proc scan_read_chains {} {
  set block [ord::get_db_block]
  set tops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tops [[$inst getBBox] yMax] }
  }
  set ::scan_macro_tops [lsort -unique -integer $tops]
  set ::chain_count 0
  while {[$block findBTerm "scan_in\[$::chain_count\]"] ne "NULL"} { incr ::chain_count }
  if {$::chain_count == 0} {
    utl::error FLW 915 "The database has no scan_in port."
  }
  for {set index 0} {$index < $::chain_count} {incr index} {
    set chain {}
    set loads [scan_loads_of [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {[llength $loads] == 1} {
      set register [lindex $loads 0]
      lappend chain $register
      set output [[$register findITerm Q] getNet]
      set loads {}
      if {$output ne "NULL"} { set loads [scan_loads_of $output] }
    }
    if {[llength $loads] > 1} {
      utl::error FLW 916 "Chain $index forks after [llength $chain] registers."
    }
    set ::chain_of($index) $chain
    set ::chain_clock($index) [clock_root_of [[lindex $chain 0] findITerm CLK]]
  }
}

proc scan_insert {register} {
  set clock [clock_root_of [$register findITerm CLK]]
  set zone [zone_of $register]
  set best {}
  set in_order 1
  foreach pass {ordered any} {
    for {set index 0} {$index < $::chain_count} {incr index} {
      if {$::chain_clock($index) ne $clock} continue
      set chain $::chain_of($index)
      for {set position 1} {$position < [llength $chain]} {incr position} {
        set a [lindex $chain [expr {$position - 1}]]
        set b [lindex $chain $position]
        if {$pass eq "ordered" && !([zone_of $a] <= $zone && $zone <= [zone_of $b])} continue
        set cost [expr {[scan_distance $a $register] + [scan_distance $register $b] - [scan_distance $a $b]}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $index $position]
        }
      }
    }
    if {$best ne {}} break
    set in_order 0
  }
  if {$best eq {}} {
    utl::error FLW 917 "No chain of clock $clock has a link for [$register getName]."
  }
  lassign $best cost index position
  set successor [lindex $::chain_of($index) $position]
  set predecessor [lindex $::chain_of($index) [expr {$position - 1}]]
  if {!$in_order} {
    utl::warn FLW 918 "[$register getName] in zone $zone finds no link of its clock in zone order."
  }
  set scan_input [$successor findITerm SCD]
  [$register findITerm SCD] connect [$scan_input getNet]
  if {[[$register findITerm SCE] getNet] eq "NULL"} {
    [$register findITerm SCE] connect [scan_enable_net $register $successor $clock]
  }
  $scan_input disconnect
  $scan_input connect [[$register findITerm Q] getNet]
  set ::chain_of($index) [linsert $::chain_of($index) $position $register]
  utl::info FLW 974 [format "%s joins chain %d between %s and %s, adding %.1f um of chain." \
    [$register getName] $index [$predecessor getName] [$successor getName] [ord::dbu_to_microns $cost]]
}

# The register's successor takes the register's scan input net. Buffers and delay cells that
# the link from the register to its successor then leaves without a load are removed, with
# their nets.
proc scan_remove {register} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $::chain_count} {incr index} {
    set position [lsearch -exact $::chain_of($index) $register]
    if {$position >= 0} break
  }
  if {$position < 0} {
    utl::error FLW 919 "[$register getName] is on no chain."
  }
  set scan_input [[$register findITerm SCD] getNet]
  set successor [lindex $::chain_of($index) [expr {$position + 1}]]
  if {$successor ne ""} {
    set old [[$successor findITerm SCD] getNet]
    [$successor findITerm SCD] disconnect
    [$successor findITerm SCD] connect $scan_input
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set driver NULL
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads > 0 || $driver eq "NULL" || ![passes_scan $driver]} break
      set next [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
      utl::info FLW 922 "[$driver getName] on the scan link after [$register getName] drives nothing now and is removed."
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $next
    }
  }
  [$register findITerm SCD] disconnect
  set ::chain_of($index) [lreplace $::chain_of($index) $position $position]
}

# The registers off the longest run of each chain whose zones never fall are taken out, and
# put back one by one.
proc scan_restore_order {} {
  set moved {}
  for {set index 0} {$index < $::chain_count} {incr index} {
    set chain $::chain_of($index)
    set count [llength $chain]
    # longest non-falling subsequence of the zones, by patience sorting
    set tails {}
    set tail_at {}
    set before {}
    for {set i 0} {$i < $count} {incr i} {
      set zone [zone_of [lindex $chain $i]]
      set low 0
      set high [llength $tails]
      while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $tails $middle] <= $zone} { set low [expr {$middle + 1}] } else { set high $middle }
      }
      lappend before [expr {$low > 0 ? [lindex $tail_at [expr {$low - 1}]] : -1}]
      if {$low == [llength $tails]} {
        lappend tails $zone
        lappend tail_at $i
      } else {
        lset tails $low $zone
        lset tail_at $low $i
      }
    }
    set keep {}
    for {set i [lindex $tail_at end]} {$i >= 0} {set i [lindex $before $i]} { dict set keep $i 1 }
    for {set i 0} {$i < $count} {incr i} {
      if {![dict exists $keep $i]} { lappend moved [lindex $chain $i] }
    }
  }
  foreach register $moved {
    utl::info FLW 923 [format "%s in zone %d breaks its chain's zone order." [$register getName] [zone_of $register]]
    scan_remove $register
  }
  foreach register $moved {
    scan_insert $register
  }
  return [lmap register $moved { $register getName }]
}
