# Procedures for the router's violation reports, for the sessions that route the nets of a
# previous session's last violations again (eco_finish.tcl, last_fix_finish.tcl).
#
#   eco_route_violating_nets rpt   the number of violations in a report of detailed_route
#                                  -output_drc, and the signal and clock nets that they name

# VIOLATION REPORT
# Reads a report of detailed_route -output_drc and returns the routed nets (signal and clock)
# named in its violations. A violation with no such net among its sources, or a line that is
# not understood, stops the flow, since routing those nets again could not remove it. Clock
# nets count: a new ECO register joins a clock leaf, whose net is then routed again too (in
# one ECO trial, a leaf's new wire had Metal5 shorts against the straps).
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
      # split on white space, not as a Tcl list, which would drop the escapes of bracketed
      # names (net:track_offset\[0\] read as track_offset[0], which the database lacks)
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^(net|inst|iterm|bterm|obs|blockage):(.+)$} $source -> kind name]} {
          utl::error FLW 957 "$report, line $index: source '$source' is not understood."
        }
        if {$kind ne "net"} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
          lappend signal $name
        }
      }
      if {[llength $signal] == 0} {
        utl::error FLW 958 "$report, line $index: a violation between '$sources' names no signal or clock net to route again."
      }
      set nets [concat $nets $signal]
    } elseif {![regexp {^bbox = } $line]} {
      utl::error FLW 959 "$report, line $index: '$line' is not understood."
    }
  }
  utl::info FLW 956 "$report: $count violations on [llength [lsort -unique $nets]] signal and clock nets."
  return [list $count [lsort -unique $nets]]
}
