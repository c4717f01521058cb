# The ECO revision's last step, after its last-violation passes (flow/eco.mk): the result of
# the last pass (VID_FILL_INPUT) is filled and written as 6_1_fill.odb, and the list of cells
# that sign-off's freeze check lets differ from the base is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VID_FILL_INPUT).odb $::env(VID_FILL_INPUT).sdc
set block [ord::get_db_block]

# FROZEN LIST
# The cells that eco.tcl swept and the registers that it added (6_0_eco_listed.txt), and
# every base cell whose place differs from its place in the base (6_0_eco_start_places.txt):
# cells that the repairs resized and the legaliser then moved, and base cells that a later
# step removed (a hold buffer on a scan link that eco_chains.tcl took apart).
proc read_lines {path} {
  if {![file exists $path]} {
    utl::error FLW 983 "$path is missing: eco.tcl writes it."
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}
set listed [read_lines $::env(RESULTS_DIR)/6_0_eco_listed.txt]
set moved {}
set gone 0
foreach line [read_lines $::env(RESULTS_DIR)/6_0_eco_start_places.txt] {
  lassign $line name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    lappend moved $name
    continue
  }
  if {[$inst getLocation] ne [list $x $y]} {
    lappend moved $name
  }
}
set channel [open $::env(RESULTS_DIR)/6_0_eco_frozen.toml w]
puts $channel "# Written by flow/shandur_vid/eco_fill.tcl"
puts $channel {[frozen]}
puts $channel "except = \["
foreach name [lsort -unique [concat $listed $moved]] {
  puts $channel "  '[string map {\\ {}} $name]',"
}
puts $channel "\]"
puts $channel {reason = "the sweep removes the gates whose loads moved to the patch, the new registers join existing clock leaves, and base cells that the repairs resized move to fit"}
close $channel
utl::info FLW 984 "Freeze list: [llength $listed] swept cells and new registers, [llength $moved] base cells moved or removed ($gone base cells no longer in the revision)."

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
