# REBUFFER CHAINS
# Setup repair strings chains of up to 30 single-load rebuffer cells on a few side paths and
# then fails on them (det_view_start into the ingress, -1.21 ns with the chain, +2.06 ns and
# hold still met without it). Chains of three or more are removed and repair runs again.
# remove_buffers with no names would strip every buffer, the clock tree too.
proc rebuffer_chain_members {} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set next [[$inst findITerm X] getNet]
    set length 1
    while {$next ne "NULL"} {
      set loads {}
      foreach iterm [$next getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
      }
      if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} break
      incr length
      set next [[[lindex $loads 0] findITerm X] getNet]
    }
    if {$length >= 3} {
      set next $inst
      for {set step 0} {$step < $length} {incr step} {
        lappend members [$next getName]
        foreach iterm [[[$next findITerm X] getNet] getITerms] {
          if {[$iterm isInputSignal]} { set next [$iterm getInst] }
        }
      }
    }
  }
  return [lsort -unique $members]
}

proc repair_without_chains {{refresh {estimate_parasitics -placement}}} {
  repair_timing_helper
  for {set round 0} {$round < 3} {incr round} {
    set chained [rebuffer_chain_members]
    if {[llength $chained] == 0} break
    utl::info FLW 930 "Removing [llength $chained] chained rebuffer cells."
    remove_buffers {*}$chained
    {*}$refresh
    repair_timing_helper
  }
}

# DRIVERS OF LONG ROUTES
# repair_design buffers along the estimated wire, so a net whose route detours far around a
# macro stack keeps its miss (an a22oi_1 drove 1,240 um of wire with a 3.8 ns slew where the
# estimate saw 430 um). Each driver of a slew or capacitance miss that remains gets a buf_8
# beside it, which takes over the routed wire.
# Nets held by dont_touch are skipped. The prefix names the new cells and nets, so it must
# be a Verilog name (a name that starts with a digit broke the netlist of a trial ECO).
proc buffer_long_drivers {prefix} {
  set report $::env(REPORTS_DIR)/${prefix}_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set block [ord::get_db_block]
  set drivers {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]
        || [$net isDoNotTouch]} continue
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && ![[[$candidate getInst] getMaster] isBlock]} {
        dict set drivers [$net getName] [$candidate getInst]
      }
    }
  }
  close $channel

  set index 0
  dict for {name inst} $drivers {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr index
  }
  utl::info FLW 931 "Buffered $index drivers of slew or capacitance misses."
}
