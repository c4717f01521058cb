# Legalisation of an edited, routed database: eco_legalise runs detailed_placement with the
# caller's locked cells fixed, so that only new, resized and moved cells move. Where that
# leaves a cell no site, the locked cells within 15 um of the free ones are freed too (clock
# cells excepted, since the tree is frozen), and the legaliser runs once more. In a trial of
# the ECO's zone-ordered chains, track_offset[1], sized up in the repair on routed wires, found
# no site among the locked cells of the north channel (DPL-0036). last_fix.tcl, a stage of the
# base whose inputs are stamped, does the same inline.
proc eco_legalise {locked} {
  if {![catch {detailed_placement} message]} return
  utl::warn FLW 907 "Legalisation with only the changed cells free failed ($message); cells within 15 um of them are freed."
  set block [ord::get_db_block]
  set window [ord::microns_to_dbu 15]
  set boxes {}
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    incr changed
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
  set freed 0
  foreach inst $locked {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        $inst setPlacementStatus PLACED
        incr freed
        break
      }
    }
  }
  utl::info FLW 908 "$freed cells freed around $changed changed cells."
  detailed_placement
}
