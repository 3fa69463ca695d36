# Pin sides: streams in on the west edge, vectors out on the east edge below
# the keep-out, clocks and resets at the centre of the south edge, APB east of
# the prev window on the south edge, scan along the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc ::mvr_ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  if {![llength $names]} { error "pins: no port matches $patterns" }
  return $names
}

proc ::mvr_range {low high} { format "%.3f-%.3f" $low $high }

# Extent of the SRAM rows, found by master type
set south_top 0.0
set south_east 0.0
set north_bottom $height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) < $height / 2} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    set south_east [expr {max($south_east, [$box xMax] / double($dbu))}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  }
}

# Bottom of the keep-out, from its hard blockage
set keepout_bottom $height
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { set keepout_bottom [expr {[[$blockage getBBox] yMin] / double($dbu)}] }
}

# West edge between the SRAM rows: prev stream low, field stream in the
# middle, next stream high
set low [expr {$south_top + 2}]
set step [expr {($north_bottom - 2 - $low) / 3}]
set_io_pin_constraint -region left:[::mvr_range $low [expr {$low + $step}]] \
  -pin_names [::mvr_ports $block {prev_t*}]
set_io_pin_constraint -region left:[::mvr_range [expr {$low + $step}] [expr {$low + 2 * $step}]] \
  -pin_names [::mvr_ports $block {field_t*}]
set_io_pin_constraint -region left:[::mvr_range [expr {$low + 2 * $step}] [expr {$low + 3 * $step}]] \
  -pin_names [::mvr_ports $block {next_t*}]

# East edge below the keep-out
set_io_pin_constraint -region right:[::mvr_range 2 [expr {$keepout_bottom - 2}]] \
  -pin_names [::mvr_ports $block {vec_t*}]

# South edge: clocks and resets at the centre, APB east of the prev window,
# scan anywhere along it, near the ends of each chain
set centre [expr {$width / 2}]
set_io_pin_constraint -region bottom:[::mvr_range [expr {$centre - 4}] [expr {$centre + 4}]] \
  -pin_names [::mvr_ports $block {clk rst_n pclk presetn}]
set_io_pin_constraint -region bottom:[::mvr_range [expr {$south_east + 2}] [expr {$centre - 6}]] \
  -pin_names [::mvr_ports $block {paddr* psel penable pwrite pwdata* prdata* pready pslverr irq}]
set_io_pin_constraint -region bottom:[::mvr_range 2 [expr {$width - 2}]] \
  -pin_names [::mvr_ports $block {scan_en scan_in* scan_out*}]
