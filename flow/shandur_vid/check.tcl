source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode $::env(VID_CHECK_MODE)
read_sdc $::env(PROJECT_ROOT)/flow/shandur_vid.$mode.sdc
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
set report $::env(REPORTS_DIR)/3_check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts $findings
  lappend failures "check_setup in $mode mode"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { lappend failures "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "$name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_check_placement.rpt} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_check_$net.rpt} message]} {
    lappend failures "$net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  utl::error FLW 920 "[llength $failures] checks failed in $mode mode."
}
utl::info FLW 921 "Constraints, macros and supplies pass in $mode mode."
