# Port buffers after the last repair

# Repair may take a port's buffer away when it rebuilds the logic behind the
# port (prev_tuser lost its own so), yet every switching port must meet a
# buffer. Each input whose net reaches anything else gets one back, placed
# and routed incrementally. Outputs are only reported.
set block [ord::get_db_block]
set added {}
set bare_outputs {}

global_route -start_incremental
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name in {clk pclk}} continue
  set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  set buffered [expr {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]}]
  if {$buffered} continue
  if {[$bterm getIoType] eq "INPUT"} {
    if {![llength $masters]} continue
    lappend added [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer -net_name port_net]
  } else {
    lappend bare_outputs $name
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

puts "Port buffers: [llength $added] inputs buffered again"
if {[llength $bare_outputs]} {
  puts "Port buffers: outputs without a buffer of their own: $bare_outputs"
}
