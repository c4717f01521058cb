# LAST VIOLATIONS
# The routed and repaired base is fixed once more on its own extracted wires. The route
# repair estimates every net that it changes from placement, and routing then gives those
# nets their detours round the stacks: release 1.1 ended with setup -0.169 ns on 5 endpoints,
# 2 capacitance misses and 18 register clock pins over the clock slew limit, none of which
# the route repair's own estimate showed. Here every move is judged on extracted values:
# no net is estimated (estimate_parasitics is never run), so a net keeps its extracted wire
# when its driver is resized or a buffer is put beside its driver, and the short new net
# between driver and buffer has pin loads only. The changed nets are routed again and the
# result is extracted and reported.
#
# The stage runs in passes (VID_FIX_PASS 1, 2, ...), each from the last one's result, since
# a pass cannot see what its own changes do until they are routed: in a trial, pass 1 met
# setup (+0.046 ns) and capacitance, but the moved clock leaves gave 18 hold misses at the
# fast corner (-0.099 ns) that pass 2 repairs.
#
# The ECO revision runs the same stage on its routed result (flow/eco.mk), with its own names
# (VID_FIX_STEM, VID_FIX_INPUT) and without the clock leaf moves (VID_FIX_CLOCK_LEAVES = 0),
# since its clock tree is frozen.
set pass $::env(VID_FIX_PASS)
set stem_base [expr {[info exists ::env(VID_FIX_STEM)] ? $::env(VID_FIX_STEM) : "5_2_route_fix"}]
set stem $stem_base$pass
set first [expr {[info exists ::env(VID_FIX_INPUT)] ? $::env(VID_FIX_INPUT) : "5_2_route_repair"}]
set input [expr {$pass == 1 ? $first : "$stem_base[expr {$pass - 1}]"}]
set move_leaves [expr {![info exists ::env(VID_FIX_CLOCK_LEAVES)] || $::env(VID_FIX_CLOCK_LEAVES)}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb $input.sdc
source $::env(VID_FLOW_DIR)/route.tcl
source $::env(VID_FLOW_DIR)/eco_route.tcl
source $::env(VID_FLOW_DIR)/repair.tcl
set block [ord::get_db_block]
set start [clock seconds]
set summary [open $::env(REPORTS_DIR)/${stem}.rpt w]

proc report_state {label} {
  set line [format "%-9s slow max %6.3f %8.3f | fast min %6.3f | setup endpoints %d | hold endpoints %d | slew %d | cap %d | slow clock leaves %d" \
    $label [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::endpoint_violation_count max] \
    [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [llength [slow_clock_leaves]]]
  puts $::summary $line
  flush $::summary
  utl::info FLW 964 $line
}

# PARASITICS
foreach {corner spef} [eco_route_extract $::env(RESULTS_DIR)/$input.odb ${stem}_in] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(VID_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
# The resizer tells the global router of every cell that it resizes, and the router, never
# run in this session, stopped with a segmentation fault in addDirtyNet. An incremental
# start gives it its data; the changed nets are routed by eco_route_reroute all the same.
global_route -start_incremental

# CLOCK LEAVES
# Sign-off holds register clock pins to 150 ps of slew at the typical corner. A leaf whose
# registers see more than 140 ps at the slow corner drives a long wire: its buffer moves to
# the mean of its registers, so that the long wire drives one buffer input instead.
set clock_slew_limit 0.140
proc slow_clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    if {[get_property $pin slew_max_rise] > $::clock_slew_limit
        || [get_property $pin slew_max_fall] > $::clock_slew_limit} {
      lappend leaves [[$clock getNet] getName]
    }
  }
  return [lsort -unique $leaves]
}

eco_route_snapshot
foreach inst [$block getInsts] { set master_before([$inst getName]) [[$inst getMaster] getName] }
report_state before
set moved 0
set leaf_names [expr {$move_leaves ? "[slow_clock_leaves]" : ""}]
foreach name $leaf_names {
  set net [$block findNet $name]
  set driver NULL
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [$driver getPlacementStatus] ne "PLACED"} {
    utl::error FLW 965 "Clock net $name with slow register clock pins has no movable buffer as its driver."
  }
  set box [$driver getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set to_x [expr {$sum_x / $loads - $width / 2}]
  set to_y [expr {$sum_y / $loads - $height / 2}]
  lassign [$driver getLocation] from_x from_y
  # a buffer already beside its registers (moved by an earlier pass) stays
  if {[ord::dbu_to_microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]] < 20} continue
  $driver setLocation $to_x $to_y
  utl::info FLW 966 [format "%s moved %.0f um to the mean of its %d loads." [$driver getName] \
    [ord::dbu_to_microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]] $loads]
  set moved_cell([$driver getName]) 1
  incr moved
}

# A database name is a pattern to get_nets, and port nets such as scan_in[8] keep their
# brackets unescaped, so that it matches nothing: a net is found through its first pin.
proc sta_net {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set nets [get_nets -of_objects $pin]
    break
  }
  if {[llength $nets] != 1} {
    utl::error FLW 940 "Net [$net getName] is not found in the timing graph."
  }
  return $nets
}

# CAPACITANCE
# A cell output over its limit takes the next drive strength of its function. A port, or a pin that no such cell serves, gets a buf_8 beside its driver,
# which takes over the routed wire.
#
# With VID_FIX_CAP_MARGIN set (the ECO, a fraction), a pin counts from that share below its
# limit. The resizer's list of violators leaves out a pin that is over by a hair: in release
# 1.3's ECO, u_control.u_bridge.request_write/Q read 300.03 fF for 300 in the worst-pin list
# (VIOLATED) but was missing from the violators' list and from the violation count, so the
# stage left it, and sign-off's extraction failed it at 300 fF. With a margin, the worst 200
# pins are listed in fF and each within the margin of its limit is taken.
proc cap_violators {} {
  set pins {}
  set report $::env(REPORTS_DIR)/${::stem}_cap.rpt
  set margin [expr {[info exists ::env(VID_FIX_CAP_MARGIN)] ? $::env(VID_FIX_CAP_MARGIN) : ""}]
  if {$margin eq ""} {
    report_check_types -max_capacitance -violators > $report
  } else {
    set_cmd_units -capacitance fF
    report_check_types -max_capacitance -max_count 200 > $report
    set_cmd_units -capacitance pF
  }
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {$margin eq ""} {
      if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> pin limit load]} {
        lappend pins [list $pin $limit $load]
      }
    } elseif {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> pin limit load]} {
      if {$load >= (1.0 - $margin) * $limit} {
        lappend pins [list $pin [format %.5f [expr {$limit / 1000.0}]] [format %.5f [expr {$load / 1000.0}]]]
      }
    }
  }
  close $channel
  return $pins
}
set resized_cap 0
set buffered_cap 0
foreach violator [cap_violators] {
  lassign $violator name limit load
  # The report names pins without escapes; the database escapes brackets in instance names.
  set iterm NULL
  set slash [string last / $name]
  if {$slash > 0} {
    set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 944 "Capacitance miss on $name: no instance $inst_name."
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  } elseif {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 945 "Capacitance miss on $name: no such port."
  }
  set done 0
  # With the clock tree frozen (the ECO), a clock net's driver is left as it is.
  if {!$move_leaves && $iterm ne "NULL" && [$iterm getNet] ne "NULL"
      && [[$iterm getNet] getSigType] eq "CLOCK"} {
    utl::warn FLW 985 "$name: capacitance miss on a clock net, left as it is since the tree is frozen."
    continue
  }
  # With VID_FIX_REGISTER_BUFFER = 1 (the ECO), a register is not sized up but gets the
  # buf_8: the larger register's setup time is longer, and in the ECO's second pass that put
  # the SRAM read path into u_ring_b1_g0.read_data[8], sized up for 310 fF in the first,
  # 0.007 ns short.
  set register_buffer [expr {[info exists ::env(VID_FIX_REGISTER_BUFFER)] && $::env(VID_FIX_REGISTER_BUFFER)}]
  if {$iterm ne "NULL" && !($register_buffer && [[[$iterm getInst] getMaster] isSequential])} {
    set inst [$iterm getInst]
    # The kit names drive strengths of one function <function>_<strength>, and a stronger one
    # has a higher capacitance limit: the next strength up is taken. A pin that still misses
    # after it is reported by the routed result below.
    if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> family strength]} {
      set family [[$inst getMaster] getName]
      set strength 1000
    }
    set best ""
    set best_strength 0
    foreach cell [get_lib_cells -quiet */${family}_*] {
      if {![regexp {_([0-9]+)$} [get_property $cell name] -> cell_strength]} continue
      if {[get_property $cell name] ne "${family}_$cell_strength"} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [get_property $cell name]]} { set barred 1 }
      }
      if {$barred || $cell_strength <= $strength} continue
      if {$best eq "" || $cell_strength < $best_strength} {
        set best [get_property $cell name]
        set best_strength $cell_strength
      }
    }
    if {$best ne ""} {
      utl::info FLW 967 "$name: [$inst getName] resized from [[$inst getMaster] getName] to $best for $load pF (limit $limit)."
      replace_cell [get_cells [$inst getName]] $best
      incr resized_cap
      set done 1
    }
  }
  if {!$done} {
    if {$iterm eq "NULL"} {
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      set x [[$bterm getBBox] xMin]
      set y [[$bterm getBBox] yMin]
    } else {
      set net [$iterm getNet]
      lassign [[$iterm getInst] getLocation] x y
    }
    utl::info FLW 968 "$name: buf_8 beside its driver for $load pF (limit $limit)."
    insert_buffer -buffer_cell sg13g2_buf_8 -net [sta_net $net] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name last_cap_$buffered_cap -net_name last_cap_net_$buffered_cap
    incr buffered_cap
  }
}

# SETUP
# Sizing keeps each net's extracted wire, so the resizer's own view of a path is the routed
# one. Then a weak driver on a path that still misses, whose output slews over 0.5 ns at the
# slow corner, gets a buf_8 beside it: after rerouting, the driver sees a short net and the
# buffer drives the long wire. insert_buffer leaves the extracted wire on the driver's side
# until the nets are routed again, so this session cannot judge these buffers: the routed
# result below does (a trial that judged and removed them here stopped in the global router
# with GRT-0703).
repair_timing -setup -setup_margin 0.05 -sequence "sizeup" -skip_last_gasp -verbose
report_state sized
set buffered 0
array set driven {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[get_property $pin slew_max_rise] <= 0.5 && [get_property $pin slew_max_fall] <= 0.5} continue
    set cell [get_property $pin full_name]
    set slash [string last / $cell]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $cell 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    if {[lsearch -exact {sg13g2_buf_8 sg13g2_buf_16} [$master getName]] >= 0} continue
    set iterm [$inst findITerm [string range $cell [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {[info exists driven([$net getName])] || [llength [$net getBTerms]]} continue
    set driven([$net getName]) 1
    lassign [$inst getLocation] x y
    utl::info FLW 942 [format "buf_8 beside %s, whose output slews %.2f ns on a failing path." \
      [$inst getName] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [sta_net $net] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name last_drive_$buffered -net_name last_drive_net_$buffered
    incr buffered
  }
}
report_state fixed
# HOLD
# Hold buffers go beside the loads, whose new nets are short, so that this session's view of
# them holds until they are routed.
if {[sta::worst_slack -corner fast -min] < 0.02} {
  repair_timing -hold -hold_margin 0.03 -verbose
  report_state hold
}

# LEGALISATION
# Cells that this stage left alone are locked, so that only new, resized and moved cells move.
# Where that leaves a cell no site (in the ECO's trial, a flop sized up for capacitance among
# the ring port's registers: DPL-0036), the cells within 15 um of the changed ones are freed
# too (clock cells excepted), and the legaliser runs once more.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[info exists moved_cell($name)] || ![info exists master_before($name)]
      || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[catch {detailed_placement} message]} {
  utl::warn FLW 986 "Legalisation with only the changed cells free failed ($message); cells within 15 um of them are freed."
  set window [ord::microns_to_dbu 15]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
  set still {}
  set freed 0
  foreach inst $locked {
    lassign [$inst getLocation] x y
    set near 0
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set near 1
        break
      }
    }
    # clock cells stay where the tree put them
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set near 0
      }
    }
    if {$near} {
      $inst setPlacementStatus PLACED
      incr freed
    } else {
      lappend still $inst
    }
  }
  set locked $still
  utl::info FLW 987 "$freed cells freed around [llength $changed] changed cells."
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# HAND-OVER
# The resizer needed the incremental global route started (above), and antenna repair in a
# session so started rewrote the guides of most nets: a trial's next detailed route began
# with 17,105 violations. The changed nets are therefore routed in a session of their own
# (last_fix_route.tcl), which reads their names from this list.
set touched [eco_route_touched]
set channel [open $::env(RESULTS_DIR)/${stem}_nets.txt w]
puts $channel [join $touched \n]
close $channel
puts $summary [format "moved %d clock leaf buffers | resized %d and buffered %d capacitance misses | %d setup buffers | %d nets to route again | %d s" \
  $moved $resized_cap $buffered_cap $buffered [llength $touched] [expr {[clock seconds] - $start}]]
close $summary
orfs_write_db $::env(RESULTS_DIR)/${stem}_edited.odb
orfs_write_sdc $::env(RESULTS_DIR)/${stem}_edited.sdc
