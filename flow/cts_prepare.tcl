# Before the clock tree: SRAM clock pins leave the tree builder's view

# The tree builder would give the SRAMs a macro tree of their own, clocked far
# ahead of the registers. Their clock pins are taken off their nets here and
# put back on the register tree by cts_finish.tcl.
set block [ord::get_db_block]
set ::mvr_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::mvr_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::mvr_sram_clocks] SRAM clock pins set aside"

# Clock wires as routed on M5
set_wire_rc -clock -layer M5
