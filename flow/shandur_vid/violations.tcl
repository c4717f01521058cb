# Procedures for the router's violation reports, for the sessions that route the nets of a
# previous session's last violations again (eco_finish.tcl, last_fix_finish.tcl).
#
#   eco_route_violating_nets rpt   the number of violations in a report of detailed_route
#                                  -output_drc, and the signal nets that they name

# VIOLATION REPORT
# Reads a report of detailed_route -output_drc and returns the signal nets named in its
# violations. A violation with no signal net among its sources, or a line that is not
# understood, stops the flow, since routing those nets again could not remove it.
proc eco_route_violating_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set nets {}
  set count 0
  set index 0
  foreach line $lines {
    incr index
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: } $line]} {
      incr count
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      set signal {}
      foreach source $sources {
        if {![regexp {^(net|inst|iterm|bterm|obs|blockage):(.+)$} $source -> kind name]} {
          utl::error FLW 957 "$report, line $index: source '$source' is not understood."
        }
        if {$kind ne "net"} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          lappend signal $name
        }
      }
      if {[llength $signal] == 0} {
        utl::error FLW 958 "$report, line $index: a violation between '$sources' names no signal net to route again."
      }
      set nets [concat $nets $signal]
    } elseif {![regexp {^bbox = } $line]} {
      utl::error FLW 959 "$report, line $index: '$line' is not understood."
    }
  }
  utl::info FLW 956 "$report: $count violations on [llength [lsort -unique $nets]] signal nets."
  return [list $count [lsort -unique $nets]]
}
