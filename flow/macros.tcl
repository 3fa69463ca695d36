# SRAM placement: window banks along the south and north edges of the west
# half, field memories on the north edge east of the next window

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(MVR_MACRO_CHANNEL)
set gap $::env(MVR_MACRO_GAP)
set pitch 0.054
# The macros' M4 pins go on track, so place_macro moves each macro up to the
# next 48 nm track; the north rows are rounded down to a track to stay in the core.
set track 0.048

set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

# One instance of a master whose name matches a regular expression; bank
# indexes may be written u_bank0 or g_bank[0], with escaped brackets.
proc ::mvr_find_macro {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

# A row of facing pairs from x along one edge. The first macro of each pair is
# mirrored (MY) so that its pins on the left edge face its partner's across
# the shared channel. The pairs stand back to back, a small gap apart, because
# macros that abut break metal spacing along their edges.
proc ::mvr_place_row {block macros x y channel gap pitch} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst $macros orient {MY R0 MY R0} {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [expr {$pitch * ceil($x / $pitch - 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + ($orient eq "MY" ? $channel : $gap)}]
  }
  return $x
}

# Window banks
set prev {}
set next {}
foreach bank {0 1 2 3} {
  set index [format {bank\\?\[?%d\\?\]?\.} $bank]
  lappend prev [::mvr_find_macro $block fakeram_256x64 "win_prev\\..*$index"]
  lappend next [::mvr_find_macro $block fakeram_256x64 "win_next\\..*$index"]
}
set bank_height [expr {[[[lindex $prev 0] getMaster] getHeight] / double($dbu)}]
::mvr_place_row $block $prev $core_x1 $core_y1 $channel $gap $pitch
set next_y [expr {$track * floor(($core_y2 - $bank_height) / $track + 1e-6)}]
set east [::mvr_place_row $block $next $core_x1 $next_y $channel $gap $pitch]

# Field memories: three rows of the previous field and the row above
set field {}
foreach name {field0 field1 field2 above} {
  lappend field [::mvr_find_macro $block fakeram7_256x32 "cand\\..*${name}\\."]
}
set field_height [expr {[[[lindex $field 0] getMaster] getHeight] / double($dbu)}]
set field_y [expr {$track * floor(($core_y2 - $field_height) / $track + 1e-6)}]
::mvr_place_row $block $field $east $field_y $channel $gap $pitch

foreach inst [concat $prev $next $field] {
  lassign [$inst getLocation] x y
  puts [format "Macro %-28s %-4s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
