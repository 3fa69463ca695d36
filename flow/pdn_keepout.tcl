# Cut the power grid back from the PLL keep-out

set block [ord::get_db_block]
set keepout {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set keepout [$blockage getBBox]
}
if {$keepout eq ""} {
  error "pdn_keepout: the keep-out blockage is missing"
}
set kx1 [$keepout xMin]
set ky1 [$keepout yMin]
set kx2 [$keepout xMax]
set ky2 [$keepout yMax]

# A strap that enters the keep-out keeps only its part outside, and vias
# inside go. Rails that only touch its edge, by less than the tolerance (half
# a rail), belong to the rows outside and stay.
set tolerance [expr {round(0.01 * [$block getDbUnitsPerMicron])}]
set removed 0
set trimmed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {min($x2, $kx2) - max($x1, $kx1) <= $tolerance || min($y2, $ky2) - max($y1, $ky1) <= $tolerance} continue
      set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
      if {[$box isVia] || ($horizontal && $x1 >= $kx1) || (!$horizontal && $y1 >= $ky1)} {
        odb::dbSBox_destroy $box
        incr removed
        continue
      }
      if {$horizontal} { set x2 $kx1 } else { set y2 $ky1 }
      odb::dbSBox_create $swire [$box getTechLayer] $x1 $y1 $x2 $y2 [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
}

# Supply pins on the mesh follow their straps, so a pin shape that enters the
# keep-out is cut back the same way.
set pins_trimmed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set enters 0
    foreach box [$bpin getBoxes] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {min($x2, $kx2) - max($x1, $kx1) > $tolerance && min($y2, $ky2) - max($y1, $ky1) > $tolerance} {
        set enters 1
        if {$x2 - $x1 > $y2 - $y1} { set x2 $kx1 } else { set y2 $ky1 }
      }
      if {$x2 > $x1 && $y2 > $y1} { lappend boxes [list [$box getTechLayer] $x1 $y1 $x2 $y2] }
    }
    if {!$enters} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    if {![llength $boxes]} continue
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
    incr pins_trimmed
  }
}

# The PLL lies under the keep-out, so no signal may cross it either: every
# routing layer gets an obstruction there. They come after the grid, which
# would otherwise lose the rails along the keep-out's edge.
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $kx1 $ky1 $kx2 $ky2
}

puts "Keep-out: $removed grid shapes removed, $trimmed straps cut short, $pins_trimmed supply pins cut short"
