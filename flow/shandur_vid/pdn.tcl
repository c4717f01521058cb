source $::env(VID_FLOW_DIR)/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Twelve TopMetal1 pairs span one column pitch, and the first stands in the middle of the
# west strip, so a pair also lands in each column gap and feeds the rails there.
# TopMetal2 belongs to the chip, so the block's supply pins are the TopMetal1 straps.
set strap_width 2.2
set strap_spacing 2.0
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set top_pitch [expr {round(($::floorplan(column1) - $::floorplan(column0)) / 12.0 * 100) / 100.0}]
set top_offset [expr {$::floorplan(column0) / 2.0 - $pair_width / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps run west to east over the macros only and cross their upright Metal4 supply
# pins. Metal5 in the band and the channels is left to signals. A pair every 29.4 um blocks
# about 17 of the 70 Metal5 tracks in that pitch, which leaves some 340 of a view macro's 455
# tracks to signals crossing it. The offset keeps the straps clear of the ends of the VDD! pins.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo 2.0 \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -spacing $strap_spacing -pitch 29.4 -offset 4.2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
