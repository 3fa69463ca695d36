# Die, core, PLL keep-out and rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(MVR_CORE_MARGIN)
set grid $::env(MVR_DIE_GRID)

# Cell and macro area
# Plain flops count at the area of the scan flops that replace them.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge strength flavour]} {
    set master [$db findMaster SDF${edge}x${strength}_ASAP7_75t_${flavour}]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die
# The outline was sized at RTL freeze for 54% utilization over the core less
# the keep-out, and stays fixed since: the floorplan, pins, bumps and grid
# are drawn on it.
set die_width $::env(MVR_DIE_WIDTH)
set die_height $::env(MVR_DIE_HEIGHT)
set keepout_side [expr {$grid * ceil(sqrt($die_width * $die_height / 10.0) / $grid)}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# PLL keep-out
# No row, cell or strap may lie in the keep-out: rows that reach it are cut
# short at its west edge, and a hard blockage keeps placement out.
set keepout [list [expr {$die_width - $keepout_side}] [expr {$die_height - $keepout_side}] $die_width $die_height]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] kx1 ky1 kx2 ky2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky1 || [$box xMax] <= $kx1} continue
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set sites [expr {($kx1 - $x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}
set blockage [odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2]
$blockage setMaxDensity 0

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, keep-out %.3f um square at (%.3f, %.3f)" \
  $cell_area $macro_area $die_width $die_height $keepout_side [lindex $keepout 0] [lindex $keepout 1]]
set free_core [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - ($keepout_side - $margin) ** 2}]
puts [format "Floorplan: utilization over the core less the keep-out %.2f%%" [expr {100 * ($cell_area + $macro_area) / $free_core}]]
