source $::env(VID_FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set pin_keepout $::env(VID_HALO_PINS)
set side_keepout $::env(VID_HALO_SIDES)

# MACRO ROWS
# A ring port's group picks its row and its bank the column. MX turns the pins north, R0 keeps them south.
array set row_of_group {0 N1 1 N2 2 S2 3 S1}
array set orientation {N1 MX N2 R0 S2 R0 S1 MX coef MX}
array unset taken
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {$master eq $view_master && [regexp {u_ring_b(\d+)_g(\d+)\W} $name -> column group]} {
    set row $row_of_group($group)
  } elseif {$master eq $coef_master && [regexp {u_coef(\d+)\W} $name -> column]} {
    set row coef
  } else {
    utl::error FLW 903 "Macro $name ([$master getName]) has no slot in the floorplan."
  }
  if {[info exists taken($row,$column)] || ![info exists ::floorplan(column$column)]} {
    utl::error FLW 904 "Macro $name has no free slot in row $row, column $column."
  }
  set taken($row,$column) $name

  set x [expr {$core_x + $::floorplan(column$column)}]
  set y [expr {$core_y + $::floorplan($row)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation($row) -exact
  $inst setPlacementStatus FIRM

  # keep-out, deeper on the pin edge
  # The back edge abuts the partner macro or the core edge, so it needs none.
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {$orientation($row) eq "MX"} {
    set low [expr {$y + $height}]
  } else {
    set low [expr {$y - $pin_keepout}]
  }
  create_blockage -region [list [expr {$x - $side_keepout}] $low [expr {$x + $width + $side_keepout}] [expr {$low + $pin_keepout}]]
  create_blockage -region [list [expr {$x - $side_keepout}] $y $x [expr {$y + $height}]]
  create_blockage -region [list [expr {$x + $width}] $y [expr {$x + $width + $side_keepout}] [expr {$y + $height}]]
}
if {[array size taken] != 15} {
  utl::error FLW 905 "Found [array size taken] SRAM macros, 15 expected."
}

# STRIP AND GAPS
# Soft blockages keep the global placer from filling the strip and the column gaps beside
# the macro stacks, which then stay free for north-south wiring, buffers and the clock tree.
set stacks [list \
  [list $::floorplan(S1) [expr {$::floorplan(S1) + $view_height}]] \
  [list $::floorplan(S2) $::floorplan(band_bottom)] \
  [list $::floorplan(N2) $::floorplan(north_channel)]]
set openings [list [list 0 $::floorplan(column0)]]
for {set column 1} {$column < 3} {incr column} {
  lappend openings [list [expr {$::floorplan(column[expr {$column - 1}]) + $view_width + $side_keepout}] $::floorplan(column$column)]
}
set east_edge [expr {$::floorplan(column2) + $view_width + $side_keepout}]
if {$::env(VID_EAST_STRIP) > 0} {
  lappend openings [list $east_edge [expr {$east_edge + $::env(VID_EAST_STRIP)}]]
}
foreach stack $stacks {
  lassign $stack bottom top
  foreach opening $openings {
    lassign $opening left right
    create_blockage -soft -region [list [expr {$core_x + $left}] [expr {$core_y + $bottom}] \
      [expr {$core_x + $right - $side_keepout}] [expr {$core_y + $top}]]
  }
}

# PINS
# Detector inputs, clk and rst_n sit in the upper part of the band on the west edge, the
# test ports below them, results in the band on the east edge and APB over the middle column.
# The pclk chain lies in the north channel, so its scan ports join APB there.
set band_bottom [expr {$core_y + $::floorplan(band_bottom) + $pin_keepout}]
set band_top [expr {$core_y + $::floorplan(band_top) - $pin_keepout}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set apb_left [expr {$core_x + $::floorplan(column1)}]
set apb_right [expr {$apb_left + $view_width}]

set groups {
  detector {clk rst_n det_*}
  apb {pclk presetn apb_* {scan_in\[8\]} {scan_out\[8\]}}
  test {test_mode scan_en scan_in* scan_out*}
  result {res_*}
}
set regions [list \
  detector [format "left:%.2f-%.2f" $band_middle $band_top] \
  test [format "left:%.2f-%.2f" $band_bottom $band_middle] \
  result [format "right:%.2f-%.2f" $band_bottom $band_top] \
  apb [format "top:%.2f-%.2f" $apb_left $apb_right]]
array unset group_of
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {![info exists group_of($port)] && [string match $pattern $port]} { set group_of($port) $group }
    }
  }
  if {![info exists group_of($port)]} {
    utl::error FLW 906 "Port $port belongs to no pin group."
  }
}
foreach {group region} $regions {
  set names {}
  foreach port [array names group_of] {
    if {$group_of($port) eq $group} { lappend names $port }
  }
  set_io_pin_constraint -pin_names [lsort -dictionary $names] -region $region
}
