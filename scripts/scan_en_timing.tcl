# SCAN ENABLE TIMING, ONE CORNER
# The sign-off reports only the worst paths of each group, so the figures of scan_en alone
# come from this session: the final database, the sign-off's extracted parasitics of one
# corner and the shift-mode constraints. For each clock it counts the enables that scan_en
# reaches (scan enables of the scan flops, test enables of the clock gates) and gives the
# worst setup and hold slack, with its endpoint. It fails when scan_en reaches no enable of a
# clock or any slack is negative.
#
#   SCAN_EN_ODB=6_final.odb SCAN_EN_SPEF=CORNER.spef SCAN_EN_CORNER=slow|fast \
#   SCAN_EN_SDC=flow/shandur_vid.shift.sdc openroad -no_splash -exit scripts/scan_en_timing.tcl
#
# One corner a session: with several loaded, a derived clock's latency mixes them.
foreach name {SCAN_EN_ODB SCAN_EN_SPEF SCAN_EN_CORNER SCAN_EN_SDC FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
array set stdcell_lib {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
array set sram_lib {slow slow_1p08V_125C fast fast_1p32V_m55C}
set corner $::env(SCAN_EN_CORNER)
if {![info exists stdcell_lib($corner)]} {
  puts "FAIL: corner $corner is not slow or fast"
  exit 2
}
# the cells' Liberty as the flow and the sign-off read it, and the kit's for the SRAMs
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$stdcell_lib($corner).lib
foreach sram {512x64 256x64} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_$sram_lib($corner).lib
}
read_db $::env(SCAN_EN_ODB)
# The extractor writes hierarchical names with its own divider; without it, nets with a dot in
# their names go unannotated.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SCAN_EN_SPEF)] 1]
read_spef $::env(SCAN_EN_SPEF)
sta::set_path_divider /
# The tree is built, so the constraints set the port delays at the registers' mean clock
# arrival, as in the sign-off.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SCAN_EN_SDC)
set_propagated_clock [all_clocks]

# Each enable is timed from the delay of its own clock and, bounded by one shift period, from
# the other clock's (the constraints' SCAN ENABLE); hold has no check across the clocks.
set failed 0
foreach clock {clk pclk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 2]
    set enables {}
    set worst {}
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      dict set enables $endpoint 1
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint [get_full_name [get_property $path startpoint_clock]]]
      }
    }
    if {$worst eq {}} {
      puts "FAIL: scan_en reaches no $check check at $clock registers ($corner)"
      set failed 1
      continue
    }
    lassign $worst slack endpoint launch
    puts [format "scan_en to %-4s %-5s %-4s %5d enables, worst slack %+.3f ns from %s's delay at %s" \
      $clock $check $corner [dict size $enables] $slack $launch $endpoint]
    if {$slack < 0} { set failed 1 }
  }
}
if {$failed} {
  puts "SCAN_EN FAIL"
  exit 1
}
puts "SCAN_EN PASS"
