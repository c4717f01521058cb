set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder gives the macros a tree of their own, balanced by delay chains, which
# clocked them about 0.4 ns after their port registers. Each A_CLK is taken off the clock
# before the tree and hung on the ungated net of its port after it (clock.tcl).
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 920 "[$inst getName]/A_CLK is not connected."
  }
  $iterm disconnect
  lappend ::macro_clock_pins [$inst getName] [$net getName]
}
utl::info FLW 921 "Took [expr {[llength $::macro_clock_pins] / 2}] macro clock pins off the tree."

# READ REGISTERS AT THE PINS
# Each view port's read register sits beside its lane select, so the wire to the band
# hangs on the register's output and not on the select after the macro's clock-to-output.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ring_b\d+_g\d+\.read_data\\\[\d+\\\]} [$inst getName]]} continue
  set driver "NULL"
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 927 "[$inst getName] has no driver on D."
  }
  $inst setLocation {*}[$driver getLocation]
  incr moved
}
if {$moved != 192} {
  utl::error FLW 928 "Moved $moved read registers, 192 expected."
}
detailed_placement
check_placement
utl::info FLW 929 "Moved $moved read registers beside their lane selects."
