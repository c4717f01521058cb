# Procedures for editing a routed database and routing the edit again:
#
#   eco_route_extract odb stem     extracts odb in a separate OpenROAD session and returns
#                                  a list of corner and SPEF pairs for read_spef -corner
#   eco_route_snapshot             before the edit, records every signal net's pins
#   eco_route_touched              after it, the names of the nets whose pins changed
#                                  (new nets, moved, resized or reconnected cells)
#   eco_route_reroute stem args    destroys those nets' wires and guides, routes them
#                                  globally (alone, or among all nets, see GLOBAL
#                                  ROUTE), runs detailed_route with the args and
#                                  repairs antennas in up to three rounds, with diodes
#                                  on nets within 20% of the limit. Returns the nets.
#
# Files are named after stem: reports/<stem>_drc.rpt, logs/<stem>_*.log and the scripts that
# the separate sessions run in objects/. Legalise before eco_route_touched, so that every
# cell that the legaliser moved is counted. The calling session must not run
# extract_parasitics or global_route before eco_route_reroute, for the reasons below.

# SEPARATE SESSIONS
proc eco_route_session {stem step lines} {
  set script $::env(OBJECTS_DIR)/${stem}_$step.tcl
  set log $::env(LOG_DIR)/${stem}_$step.log
  set channel [open $script w]
  puts $channel "# Written by flow/shandur_vid/eco_route.tcl (eco_route_session)"
  puts $channel [join $lines \n]
  close $channel
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  if {[catch {exec $openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >& $log}]} {
    utl::error FLW 953 "The $step session of $stem failed, see $log."
  }
}

# EXTRACTION
# extract_parasitics reorders every wire in place, chaining the segments through vias and
# marking the pins, and detailed_route then reads the router's own pin accesses as diagonal
# wires (DRT-1010) and stops. The database is therefore extracted in a session of its own.
# The kit's rule file is nominal only, so the slow and fast corners take its capacitance 12%
# over and under, as sign-off does.
proc eco_route_extract {odb stem {corners {slow 1.12 fast 0.88}}} {
  set lines [list \
    [list read_db $odb] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)]]
  set applied 1.0
  set spefs {}
  foreach {corner scale} $corners {
    set step [expr {$scale / $applied}]
    set applied $scale
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    file delete $spef
    lappend lines [list adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step]
    lappend lines [list write_spef $spef]
    lappend spefs $corner $spef
  }
  eco_route_session $stem extract $lines
  foreach {corner spef} $spefs {
    if {![file exists $spef]} {
      utl::error FLW 954 "Extraction of $odb wrote no $spef."
    }
  }
  return $spefs
}

# PIN SNAPSHOT
proc eco_route_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_route_snapshot {} {
  array unset ::eco_route_pins
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set ::eco_route_pins([$net getName]) [eco_route_signature $net]
  }
}

proc eco_route_touched {} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists ::eco_route_pins($name)] || $::eco_route_pins($name) ne [eco_route_signature $net]} {
      lappend touched $name
    }
  }
  return $touched
}

# WIRE CHECK
# The router writes every segment as a path of its own, which ends at a via if it has one.
# The extractor's order continues a path after its vias, and a DEF written from it keeps
# that form (86 DRT-1010 errors after write_def and read_def, as before).
proc eco_route_check_wires {} {
  set reordered 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set after_via 0
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code == $odb::dbWireDecoder_PATH || $code == $odb::dbWireDecoder_JUNCTION
          || $code == $odb::dbWireDecoder_SHORT} {
        set after_via 0
      } elseif {$code == $odb::dbWireDecoder_VIA || $code == $odb::dbWireDecoder_TECH_VIA} {
        set after_via 1
      } elseif {($code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT)
          && $after_via} {
        incr reordered
        break
      }
    }
  }
  if {$reordered > 0} {
    utl::error FLW 952 "$reordered wires continue after a via, as extract_parasitics orders\
      them, and detailed_route would stop on them (DRT-1010). Extract with eco_route_extract."
  }
}

# GLOBAL ROUTE
# global_route -start_incremental in a session that read a routed database marks no net
# dirty, so -end_incremental gives the edited nets no guides. Nets given to add_net_to_route
# are routed alone, but the router then knows only those nets, and repair_antennas after
# detailed_route crashes in it (segfault in GlobalRouter::addDirtyNet). The listed nets are
# therefore routed in a separate session, and their guides are copied back.
# In that session the router takes every routed wire of the other nets as an obstruction of
# whole tracks and then derates what is left, so dense regions had no room at all: on run
# t17's database the register block was walled in and an ECO net of 152 um between its pins
# was guided round the west edge of the die (2,878 um). With ::eco_route_among_all set to 1,
# the session therefore removes every wire of its copy and routes all nets, as the flow's
# own global route does, and only the listed nets' guides come back. The ECO sets it; the
# base's route repair keeps the listed nets alone, as run t17 was built.
if {![info exists ::eco_route_among_all]} {
  set ::eco_route_among_all 0
}
proc eco_route_guides {stem names} {
  set odb $::env(OBJECTS_DIR)/${stem}_unrouted.odb
  set guides $::env(OBJECTS_DIR)/${stem}_guides.txt
  file delete $guides
  write_db $odb
  eco_route_session $stem global_route [list \
    [list read_db $odb] \
    [list source $::env(VID_FLOW_DIR)/route.tcl] \
    [list set names $names] \
    {set block [ord::get_db_block]} \
    [list set among_all $::eco_route_among_all] \
    {if {$among_all} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $net clearGuides
  }
} else {
  foreach name $names { grt::add_net_to_route [$block findNet $name] }
}} \
    {global_route -allow_congestion -verbose} \
    [list set guides $guides] \
    {set channel [open $guides w]} \
    {foreach name $names {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    puts $channel [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
      [$guide isConnectedToTerm]]
  }
}} \
    {close $channel}]

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $guides]
  while {[gets $channel line] >= 0} {
    lassign $line name layer via_layer x_min y_min x_max y_max congested jumper on_term
    set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] \
      [$tech findLayer $via_layer] [odb::Rect box $x_min $y_min $x_max $y_max] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $on_term
  }
  close $channel
  foreach name $names {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
      utl::error FLW 951 "Net $name has no route guides after global routing."
    }
  }
}

# REROUTE
proc eco_route_reroute {stem args} {
  eco_route_check_wires
  set block [ord::get_db_block]
  set names {}
  foreach name [eco_route_touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    lappend names $name
  }
  utl::info FLW 950 "Rerouting [llength $names] nets whose pins changed."
  if {[llength $names] == 0} {
    return {}
  }
  eco_route_guides $stem $names

  set report $::env(REPORTS_DIR)/${stem}_drc.rpt
  detailed_route -output_drc $report {*}$args
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    utl::info FLW 955 "Antenna repair, round $round."
    repair_antennas -ratio_margin 20
    detailed_route -output_drc $report {*}$args
  }
  return $names
}
