# Threshold recovery after detailed routing

# Cells with setup slack to spare move to the regular threshold. A cell of
# another threshold has the same footprint and pins, so the routing stays.
# Slack is read on the extracted wires, and every path keeps the margin.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_recovery.spef
read_spef $::env(RESULTS_DIR)/5_2_recovery.spef
set margin $::env(MVR_RECOVERY_MARGIN)
set db [ord::get_db]
set block [ord::get_db_block]

# Candidates, the most slack first
# Clock cells keep their threshold, so that the tree's skew stays as built.
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
  if {[string match ICG* $master] || [$inst isDoNotTouch]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} continue
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[sta::is_clock [lindex $pin 0]]} continue
  set slack [get_property [lindex $pin 0] slack_max]
  if {$slack eq "INF" || $slack > $margin} {
    lappend candidates [list $inst ${base}_ASAP7_75t_R $master $slack]
  }
}
set candidates [lsort -real -decreasing -index 3 [lmap entry $candidates {
  lreplace $entry 3 3 [expr {[lindex $entry 3] eq "INF" ? 1e9 : [lindex $entry 3]}]
}]]

# One cell at a time, back again where a path through it falls under the margin
set swapped 0
set kept 0
foreach entry $candidates {
  lassign $entry inst regular original
  $inst swapMaster [$db findMaster $regular]
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  if {$worst < $margin} {
    $inst swapMaster [$db findMaster $original]
    incr kept
  } else {
    incr swapped
  }
}
puts "Threshold recovery: [llength $candidates] candidates, $swapped moved to the regular threshold, $kept kept"
report_worst_slack -max
report_worst_slack -min
