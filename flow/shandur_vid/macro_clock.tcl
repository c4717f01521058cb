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
utl::info FLW 929 "Moved $moved read registers beside their lane selects."

# COEFFICIENT OUTPUT BUFFERS
# A coefficient macro's loads lie 110 to 350 um from its pins across the channel, and
# A_DOUT may drive only 64 fF, so the pin drove the long wire to a repair buffer and broke
# that limit after routing. Each used A_DOUT gets a buffer on its pin, which takes the wire.
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_coef_store* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"
        || [llength [$net getITerms]] < 2} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name coef_output_$buffered -net_name coef_output_net_$buffered
    incr buffered
  }
}
utl::info FLW 932 "Buffered $buffered coefficient macro outputs at their pins."

detailed_placement
check_placement
