# MACRO AND SITE SIZES
set db [ord::get_db]
set view_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set coef_master [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
if {$view_master eq "NULL" || $coef_master eq "NULL"} {
  utl::error FLW 901 "The SRAM masters are not loaded."
}
proc microns {value} { return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}] }

set site ""
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $::env(PLACE_SITE)} { set site $candidate }
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set view_width [microns [$view_master getWidth]]
set view_height [microns [$view_master getHeight]]
set coef_height [microns [$coef_master getHeight]]

proc snap {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }

# ROWS OF THE FLOORPLAN
# Heights from the south core edge, each stack starting on a row boundary.
set strip $::env(VID_WEST_STRIP)
set gap $::env(VID_COLUMN_GAP)
set south_channel $::env(VID_SOUTH_CHANNEL)
set north_channel $::env(VID_NORTH_CHANNEL)
set band $::env(VID_BAND)

set ::floorplan(S1) 0.0
set ::floorplan(S2) [snap [expr {$view_height + $south_channel}] $row_height]
set ::floorplan(coef) [expr {$::floorplan(S2) + $view_height}]
set ::floorplan(band_bottom) [expr {$::floorplan(coef) + $coef_height}]
set ::floorplan(N2) [snap [expr {$::floorplan(band_bottom) + $band}] $row_height]
set ::floorplan(band_top) $::floorplan(N2)
set ::floorplan(N1) [expr {$::floorplan(N2) + $view_height}]
set ::floorplan(north_channel) [expr {$::floorplan(N1) + $view_height}]
set core_height [snap [expr {$::floorplan(north_channel) + $north_channel}] $row_height]

# COLUMNS
set ::floorplan(column0) [snap $strip $site_width]
for {set bank 1} {$bank < 3} {incr bank} {
  set ::floorplan(column$bank) [snap [expr {$::floorplan(column[expr {$bank - 1}]) + $view_width + $gap}] $site_width]
}
set core_width [snap [expr {$::floorplan(column2) + $view_width + $::env(VID_EAST_STRIP)}] $site_width]

# DIE AND CORE
set margin_x $::env(VID_CORE_MARGIN_X)
set margin_y $::env(VID_CORE_MARGIN_Y)
set core_area [list $margin_x $margin_y [format %.3f [expr {$margin_x + $core_width}]] [format %.3f [expr {$margin_y + $core_height}]]]
set die_area [list 0 0 [format %.3f [expr {2 * $margin_x + $core_width}]] [format %.3f [expr {2 * $margin_y + $core_height}]]]

set block [ord::get_db_block]
if {[llength [$block getRows]] == 0} {
  set ::env(CORE_AREA) $core_area
  set ::env(DIE_AREA) $die_area
  utl::info FLW 902 "Die [lindex $die_area 2] x [lindex $die_area 3] um, core $core_area."
}
