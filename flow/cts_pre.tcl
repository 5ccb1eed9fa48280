# SRAM clock pins leave the tree before it is built
# The tree builder would balance the SRAMs with the registers. We take their
# clock pins off their nets here and record the net of each, and cts_post.tcl
# drives them from a tap ahead of the registers (design review R9).

set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    utl::error FLW 561 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clock_nets [list [$inst getName] [$net getName]]
  $iterm disconnect
}
if { [llength $::sram_clock_nets] != 8 } {
  utl::error FLW 562 "[llength $::sram_clock_nets] SRAMs found, the design has 8"
}
utl::info FLW 563 "SRAM clock pins taken off the tree: $::sram_clock_nets"
