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
