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
