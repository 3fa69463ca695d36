# After the clock tree: SRAM clocks, port budgets, delay on scan_en, timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins back on their nets
foreach entry $::mvr_sram_clocks {
  lassign $entry inst_name net_name
  [[$block findInst $inst_name] findITerm clk] connect [$block findNet $net_name]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::mvr_rise {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Register tree of clk: the port's net and every net behind a tree buffer,
# with the arrival at its driver and the driver's place
set tree {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend tree [list [$output getNet] [::mvr_rise [$inst getName]/Y] $x $y]
      lappend next [$output getNet]
    }
  }
  set front $next
}

# Mean arrival at the clk registers
set sum 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$sum / $count}]

# SRAM clock gates
# Each SRAM's clock gate moves beside the macro's clock pin, two sizes up,
# and takes its clock from the tree net whose arrival, plus the gate's own
# delay, comes nearest the registers' mean. Where the tree builder left them,
# the gates drove 40 um of wire, so the SRAMs were clocked 200 ps after the
# registers with 400 ps edges.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
foreach entry $::mvr_sram_clocks {
  set sram [$block findInst [lindex $entry 0]]
  set pin [$sram findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts_finish: no clock gate drives [$sram getName]/clk"
  }
  $gate swapMaster $gate_master
  set box [$pin getBBox]
  set side [expr {[$box xMin] <= [[$sram getBBox] xMin] ? -1 : 1}]
  set x [expr {$side < 0 ? [$box xMin] - [$gate_master getWidth] - $dbu : [$box xMax] + $dbu}]
  $gate setLocation $x [$box yMin]
  $gate setPlacementStatus PLACED
}
estimate_parasitics -placement

foreach entry $::mvr_sram_clocks {
  set sram [$block findInst [lindex $entry 0]]
  set pin [$sram findITerm clk]
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  set clock_pin [$gate findITerm CLK]
  set delay [expr {[::mvr_rise [$sram getName]/clk] - [::mvr_rise [$gate getName]/CLK]}]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_cost 1e9
  foreach candidate $tree {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance > 80} continue
    set cost [expr {abs($arrival + $delay - $mean) + 0.25 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best ne ""} {
    $clock_pin disconnect
    $clock_pin connect $best
  }
}
estimate_parasitics -placement
foreach entry $::mvr_sram_clocks {
  set name [lindex $entry 0]
  puts [format "Clock tree: %-36s clocked at %.1f ps, registers' mean %.1f ps" $name [::mvr_rise $name/clk] $mean]
}

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(MVR_SDC)

# Delay on scan_en before its gates
# Besides the scan flops and clock gates, scan_en drives the selects of the
# scan multiplexers and the gates that hold the synchronized resets inactive.
# Behind them lie the D pins of the port handshakes and the synchronous
# resets of the control registers, which also end functional paths, so hold
# repair there would cost setup. Two delay cells in front of these pins
# (about 170 ps at SS and 85 ps at FF) take scan_en's hold miss before it
# fans out, and repair leaves them as they are.
set gate_pins [dict create]
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
      } elseif {![regexp {^(SDF|ICG)} $master]} {
        dict lappend gate_pins [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set front $next
}
set delay_cells 0
dict for {net pins} $gate_pins {
  foreach stage {1 2} {
    set cell [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $pins] \
      -buffer_name scan_en_delay -net_name scan_en_delay]
    set_dont_touch $cell
    incr delay_cells
  }
}
puts "Scan enable: $delay_cells delay cells before [llength [concat {*}[dict values $gate_pins]]] gate pins"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
