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

# The tree net within reach (um) whose arrival, plus the delay behind it,
# comes nearest the registers' mean, weighing the wire to it at 0.25 ps/um;
# none if no net beats the cost given
proc ::mvr_nearest_net {tree mean x0 y0 delay reach best_cost} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach candidate $tree {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance > $reach} continue
    set cost [expr {abs($arrival + $delay - $mean) + 0.25 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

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
  set best [::mvr_nearest_net $tree $mean $gate_x $gate_y $delay 80 1e9]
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

# Port registers
# Port budgets count from the registers' mean arrival, and sign-off holds
# every register on a port path within 5% of the period of it. The tree
# builder balances all registers within its skew bound, which is wider,
# so a port register on a free leaf far from the mean moves to the tree net
# whose arrival comes nearest the mean, as the SRAM gates do. Registers
# behind a clock gate stay where they are.
proc ::mvr_is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Registers that the stream inputs reach through logic, and those that reach
# the stream outputs, walking against the signal from the outputs
proc ::mvr_port_registers {block direction pattern registers} {
  set front {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq $direction && [regexp $pattern [$bterm getName]]} {
      lappend front [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[::mvr_is_register $inst]} {
          dict set registers [$inst getName] $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach pin [$inst getITerms] {
            set onward [expr {$direction eq "INPUT" ? [$pin isOutputSignal] : [$pin isInputSignal]}]
            if {$onward && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
          }
        }
      }
    }
    set front $next
  }
  return $registers
}
set port_registers [::mvr_port_registers $block INPUT {^(prev_t|next_t|field_t|vec_tready)} [dict create]]
set port_registers [::mvr_port_registers $block OUTPUT {^(prev_tready|next_tready|field_tready|vec_t)} $port_registers]

set port_clock_pins {}
dict for {name inst} $port_registers {
  lappend port_clock_pins [get_pins $name/CLK]
}
set moved 0
foreach pin $port_clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival - $mean) <= $::env(MVR_PORT_SKEW_AIM)} continue
  set iterm [$block findITerm [get_property $pin full_name]]
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [[$iterm getInst] getLocation] x0 y0
  set best [::mvr_nearest_net $tree $mean $x0 $y0 0 40 [expr {abs($arrival - $mean)}]]
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
estimate_parasitics -placement
puts [format "Clock tree: %d port registers, %d moved to a tree net nearer the registers' mean %.1f ps" \
  [llength $port_clock_pins] $moved $mean]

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
