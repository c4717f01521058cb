# Wire delay of every clock net, on the placement estimate and on extracted wires, at the slow
# corner: for each net with a driver, the driver output's arrival and the largest step from it
# to a load's input, in both sessions, sorted by what extraction adds. It shows which clock
# wires the estimate misjudges (run c9, runs/c9-gate-nets.rst).
#
#   VID_DB=routed.odb VID_OUT=report.txt [VID_SPEF=file.spef] \
#     openroad -exit -no_splash -threads 1 scripts/clock_wire_delay.tcl
#
# from the project's root. Without VID_SPEF the wires are extracted with the platform's rules
# and written to VID_OUT.spef. A pin without a numeric arrival stops the script.
foreach name {VID_DB VID_OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_db $::env(VID_DB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {512x64 256x64} { read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib }
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/shandur_vid.func.sdc
set_propagated_clock [all_clocks]

proc arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "no timing pin $name" }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { error "no arrival at $name: $value" }
  return $value
}

# net name to {driver output arrival, largest wire step, load of that step}
proc snapshot {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    set start [arrival $driver]
    set worst 0.0
    set worst_load ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq "NULL"} continue
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      set step [expr {[arrival $iterm] - $start}]
      if {$step > $worst} { set worst $step; set worst_load [[$iterm getInst] getName] }
    }
    dict set found [$net getName] [list $start $worst $worst_load]
  }
  return $found
}

estimate_parasitics -placement
set estimate [snapshot]
if {[info exists ::env(VID_SPEF)] && $::env(VID_SPEF) ne ""} {
  read_spef $::env(VID_SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(VID_OUT).spef
  read_spef $::env(VID_OUT).spef
}
set extracted [snapshot]
set rows {}
dict for {name values} $extracted {
  lassign $values start_x wire_x load
  lassign [dict get $estimate $name] start_e wire_e
  lappend rows [list [expr {$wire_x - $wire_e}] $name $start_e $start_x $wire_e $wire_x $load]
}
set channel [open $::env(VID_OUT) w]
puts $channel "clock net | wire delay estimate, extracted, added (ns) | driver output arrival estimate, extracted (ns) | load of the largest step"
foreach row [lsort -real -decreasing -index 0 $rows] {
  puts $channel [format "%s | %.3f %.3f %+.3f | %.3f %.3f | %s" {*}[lrange $row 1 1] {*}[lrange $row 4 5] [lindex $row 0] {*}[lrange $row 2 3] [lindex $row 6]]
}
close $channel
puts "[llength $rows] clock nets written to $::env(VID_OUT)"
