# ECO 2 on release 2.0: CONTROL.temporal_off on the routed database
#
# The patch is written against release 2.0's netlist, which the frozen flow
# rebuilds exactly. Every object it touches is found by its register or gate
# name and checked for the connection that the patch relies on, so a changed
# start database stops the script rather than patching the wrong net. The
# equivalence check then proves the result against a synthesis of the
# patched RTL.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MVR_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set prefix eco2
set log [open $reports/eco2.txt w]

# Lookup with checks

proc fail {message} {
  error "eco2: $message"
}

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} { fail "no instance $name" }
  return $found
}

proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} { fail "no net $name" }
  return $found
}

proc pin_net {instance pin} {
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$instance getName] has no pin $pin" }
  set found [$iterm getNet]
  if {$found eq "NULL"} { fail "[$instance getName]/$pin is not connected" }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  fail "net [$net getName] has no cell driver"
}

proc expect_master {instance pattern} {
  set master [[$instance getMaster] getName]
  if {![string match $pattern $master]} {
    fail "[$instance getName] is $master, the patch expects $pattern"
  }
}

proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc xy {instance} {
  set box [$instance getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Edits
# Every net that gains or loses a pin is routed again at the end.

set ::touched [dict create]
set ::added {}

proc touch {net} {
  if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
    dict set ::touched [$net getName] 1
  }
}

proc new_net {name} {
  set made [odb::dbNet_create $::block "$::prefix\_net_$name"]
  if {$made eq "NULL"} { fail "net $name exists already" }
  touch $made
  return $made
}

proc attach {instance pin net} {
  [$instance findITerm $pin] connect $net
  touch $net
}

proc detach {iterm} {
  touch [$iterm getNet]
  $iterm disconnect
}

# A new cell goes to the mean of the existing cells that it connects to,
# and is legalized later. Nets with many pins, such as scan_en, would pull
# it towards their middle, so they do not count.
set ::spread_pins 12
proc new_cell {master name connections {anchors {}}} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { fail "no master $master" }
  set made [odb::dbInst_create $::block $cell $name]
  if {$made eq "NULL"} { fail "instance $name exists already" }
  foreach {pin net} $connections {
    attach $made $pin $net
  }
  set x 0
  set y 0
  set count 0
  foreach {pin net} $connections {
    if {[llength [$net getITerms]] > $::spread_pins} continue
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $made || [$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} continue
      lassign [xy $other] ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
  }
  # A flop goes beside its chain anchor, on the anchor's clock leaf.
  if {[llength $anchors]} {
    set x 0
    set y 0
    set count 0
    foreach other $anchors {
      lassign [xy $other] ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
  }
  if {$count == 0} { fail "$name connects to no placed cell" }
  $made setLocation [expr {$x / $count}] [expr {$y / $count}]
  $made setPlacementStatus PLACED
  lappend ::added $made
  return $made
}

# Every load of a net moves to a new net
proc move_loads {old new} {
  foreach iterm [loads_of $old] {
    set instance [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    detach $iterm
    attach $instance $pin $new
  }
}

proc move_pin {instance pin new} {
  set iterm [$instance findITerm $pin]
  detach $iterm
  attach $instance $pin $new
}

# Scan chains of the start database
set chains [dict create]
set chain_of [dict create]
set file [open $::env(MVR_ECO_CHAINS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line index name
  dict lappend chains $index $name
  dict set chain_of $name $index
}
close $file

# Chain link after a flop on the same clock net: the new flop takes its
# clock, its scan enable and the place in the chain after it. The anchor is
# the flop on one of the given clock nets nearest to the point, whose
# successor takes the scan input on its SI pin.
proc chain_anchor {clock_nets point} {
  lassign $point px py
  set best ""
  set best_distance 1e18
  dict for {index names} $::chains {
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
      set anchor [$::block findInst [lindex $names $position]]
      if {$anchor eq "NULL" || [[$anchor getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} continue
      if {[[pin_net $anchor CLK] getName] ni $clock_nets} continue
      set next [$::block findInst [lindex $names [expr {$position + 1}]]]
      if {$next eq "NULL" || [$next findITerm SI] eq "NULL"} continue
      set link [[$next findITerm SI] getNet]
      if {$link eq "NULL" || $link ne [pin_net $anchor QN]} continue
      lassign [xy $anchor] ax ay
      set distance [expr {abs($ax - $px) + abs($ay - $py)}]
      if {$distance < $best_distance} {
        set best [list $index $position $anchor $next]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { fail "no chain flop on the clock nets $clock_nets" }
  return $best
}

proc clock_nets_of {pattern} {
  set found {}
  foreach instance [$::block getInsts] {
    if {![string match $pattern [$instance getName]]} continue
    set clock [[pin_net $instance CLK] getName]
    if {$clock ni $found} { lappend found $clock }
  }
  if {![llength $found]} { fail "no flop matches $pattern" }
  return $found
}

# A new scan flop, linked into the chain after its anchor
proc scan_flop {name data anchor_info} {
  lassign $anchor_info index position anchor next
  set link [pin_net $anchor QN]
  set output [new_net "[string map {. _ \\ {} [ _ ] _ $ _} $name]_qn"]
  set flop [new_cell SDFHx1_ASAP7_75t_R $name [list D $data CLK [pin_net $anchor CLK] SE [pin_net $anchor SE] \
    SI $link QN $output] [list $anchor]]
  move_pin $next SI $output
  set names [dict get $::chains $index]
  dict set ::chains $index [linsert $names [expr {$position + 1}] [$flop getName]]
  puts $::log [format "scan flop %s: chain %d after %s, clock %s" $name $index [$anchor getName] [[pin_net $anchor CLK] getName]]
  return $flop
}

# Fill comes out so that the new cells find room, and the router follows
# the edits from here on.
remove_fillers
global_route -start_incremental

# Register bank: address decode of 0x030
# The decode reads the outputs of the port buffers.
proc port_input {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { fail "no port $port" }
  set loads [loads_of [$bterm getNet]]
  if {[llength $loads] != 1} { fail "port $port has [llength $loads] loads, the patch expects its input buffer alone" }
  set buffer [[lindex $loads 0] getInst]
  expect_master $buffer BUF*
  pin_net $buffer Y
}

set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [port_input "paddr\[$bit\]"]
}
set zeros_low [new_cell OR5x1_ASAP7_75t_R ${prefix}_addr_low [list A [lindex $address 0] B [lindex $address 1] \
  C [lindex $address 2] D [lindex $address 3] E [lindex $address 6] Y [new_net addr_low]]]
set zeros_high [new_cell OR5x1_ASAP7_75t_R ${prefix}_addr_high [list A [lindex $address 7] B [lindex $address 8] \
  C [lindex $address 9] D [lindex $address 10] E [lindex $address 11] Y [new_net addr_high]]]
set zeros [new_cell NOR2x1_ASAP7_75t_R ${prefix}_addr_zeros [list A [pin_net $zeros_low Y] B [pin_net $zeros_high Y] \
  Y [new_net addr_zeros]]]
set not_control [new_cell NAND3x1_ASAP7_75t_R ${prefix}_addr_control [list A [pin_net $zeros Y] B [lindex $address 4] \
  C [lindex $address 5] Y [new_net not_control]]]
set not_control_net [pin_net $not_control Y]

# Refusal: 0x030 is now mapped
# The refusal net feeds pslverr, prdata and every write enable. An address
# in the table never refuses at 0x030, so each of them takes the new net.
set pslverr [inst {u_regs.pslverr$_DFFE_PP_}]
set pslverr_data [driver_of [pin_net $pslverr D]]
expect_master $pslverr_data AO33*
set refused [pin_net $pslverr_data B2]
set refused_driver [driver_of $refused]
expect_master $refused_driver AO331*
set refused_new [new_net refused]
move_loads $refused $refused_new
new_cell AND2x2_ASAP7_75t_R ${prefix}_refused [list A $refused B $not_control_net Y $refused_new]

# CONTROL register
# Its load enable is a write to 0x030 or the bank's reset. The write's
# access and pwrite come from the nets that every write enable uses, and the
# reset and reset-qualified pwdata[0] from those of IRQ_ENABLE bit 0.
set irq_enable [inst {u_regs.irq_enable\[0\]$_DFFE_PP_}]
set irq_data [driver_of [pin_net $irq_enable D]]
expect_master $irq_data AO32*
set reset_data [pin_net $irq_data A2]
set reset_data_driver [driver_of $reset_data]
expect_master $reset_data_driver AND2*
set reset_ok [pin_net $reset_data_driver A]
set reset_ok_driver [driver_of $reset_ok]
expect_master $reset_ok_driver INV*
set reset_active [pin_net $reset_ok_driver A]
set access [pin_net $pslverr_data B3]
expect_master [driver_of $access] AND2*
set pwrite [port_input pwrite]

set write_n [new_cell NAND2x1_ASAP7_75t_R ${prefix}_control_write_n [list A $access B $pwrite Y [new_net control_write_n]]]
set load [new_cell NOR2x1_ASAP7_75t_R ${prefix}_control_load [list A [pin_net $write_n Y] B $not_control_net \
  Y [new_net control_load]]]
set keep [new_cell OR2x2_ASAP7_75t_R ${prefix}_control_keep [list A [pin_net $write_n Y] B $not_control_net \
  Y [new_net control_keep]]]
set control_data [new_net control_d]

set prdata [inst {u_regs.prdata\[0\]$_DFFE_PP_}]
set prdata_data [driver_of [pin_net $prdata D]]
expect_master $prdata_data AO32*
set read_value [pin_net $prdata_data A2]
if {[llength [loads_of $read_value]] != 1} { fail "read value net [$read_value getName] has other loads" }

set control_anchor [chain_anchor [clock_nets_of {u_regs.irq_enable*}] [xy $prdata_data]]
set control [scan_flop {u_regs.control_reg$_DFFE_PP_} $control_data $control_anchor]
set control_qn [pin_net $control QN]
set hold [new_cell NOR2x1_ASAP7_75t_R ${prefix}_control_hold [list A $control_qn B $reset_active Y [new_net control_hold]]]
new_cell AO22x1_ASAP7_75t_R ${prefix}_control_d [list A1 [pin_net $load Y] A2 $reset_data B1 [pin_net $keep Y] \
  B2 [pin_net $hold Y] Y $control_data]

# Read of CONTROL into prdata[0]; the old read value is 0 at 0x030
set read_control [new_cell NOR2x1_ASAP7_75t_R ${prefix}_read_control [list A $not_control_net B $control_qn \
  Y [new_net read_control]]]
set read_new [new_net read_value0]
move_pin $prdata_data A2 $read_new
new_cell OR2x2_ASAP7_75t_R ${prefix}_read_value0 [list A $read_value B [pin_net $read_control Y] Y $read_new]

# Held set and set in use, bit 93
set held_data [new_net held93_d]
set held_anchor [chain_anchor [clock_nets_of {u_regs.held*}] [xy $control]]
set held [scan_flop {u_regs.held\[93\]$_DFF_P_} $held_data $held_anchor]
new_cell INVx1_ASAP7_75t_R ${prefix}_held93_d [list A $control_qn Y $held_data]

# The set in use clears on rst_n; the reset net is the one that clears
# in_use[60], whose reset value is also 0.
set in_use_60 [inst {u_regs.in_use\[60\]$_DFF_P_}]
set in_use_data [driver_of [pin_net $in_use_60 D]]
expect_master $in_use_data NOR2*
if {[pin_net $in_use_data A] ne [pin_net [inst {u_regs.held\[60\]$_DFF_P_}] QN]} {
  fail "in_use\[60\] does not take held\[60\] on pin A of its data gate"
}
set clk_reset_active [pin_net $in_use_data B]

# Candidate generator
# The memory enables and the window gates are where the set in use acts, so
# in_use[93] is linked into the set gate's leaf nearest to them.
set start_net [pin_net [inst {u_cand.clockgate$_23}] ENA]
set enables {}
foreach memory {0 1 2} {
  set address_gate [inst "u_cand.u_field$memory.clockgate\$_2"]
  set data_gate [inst "u_cand.u_field$memory.clockgate\$_1"]
  lappend enables [list field$memory [pin_net $address_gate ENA] [pin_net $data_gate ENA] $address_gate]
}
set window_gates {}
foreach {gate words} {27 {1 1} 28 {1 2} 29 {2 1} 30 {2 2}} {
  set instance [inst "u_cand.clockgate\$_$gate"]
  set leaf [[$instance findITerm GCLK] getNet]
  set flop [lindex [loads_of $leaf] 0]
  set sample [string map {\\ {}} [[$flop getInst] getName]]
  if {[string first "u_cand.window\[[lindex $words 0]\]\[[lindex $words 1]\]" $sample] != 0} {
    fail "u_cand.clockgate\$_$gate clocks $sample, not window[lindex $words 0][lindex $words 1]"
  }
  lappend window_gates $instance
}
set x 0
set y 0
foreach instance [concat [lmap entry $enables {lindex $entry 3}] $window_gates] {
  lassign [xy $instance] ix iy
  set x [expr {$x + $ix}]
  set y [expr {$y + $iy}]
}
set count [expr {[llength $enables] + [llength $window_gates]}]
set in_use_data_net [new_net in_use93_d]
set in_use_anchor [chain_anchor [clock_nets_of {u_regs.in_use*}] [list [expr {$x / $count}] [expr {$y / $count}]]]
set in_use [scan_flop {u_regs.in_use\[93\]$_DFF_P_} $in_use_data_net $in_use_anchor]
new_cell NOR2x1_ASAP7_75t_R ${prefix}_in_use93_d [list A [pin_net $held QN] B $clk_reset_active Y $in_use_data_net]
set temporal_on [pin_net $in_use QN]

# Memory enables: a previous-field memory is still written, but not read
foreach entry $enables {
  lassign $entry name enable write gate
  set enable_new [new_net ${name}_ce]
  move_loads $enable $enable_new
  new_cell OA21x2_ASAP7_75t_R ${prefix}_${name}_ce [list A1 $write A2 $temporal_on B $enable Y $enable_new]
}

# Window groups of field rows y and y+1 load only at a block start
foreach gate $window_gates {
  set name [string map {u_cand.clockgate$_ window_gate} [$gate getName]]
  set enable [pin_net $gate ENA]
  set enable_new [new_net ${name}_ena]
  move_pin $gate ENA $enable_new
  new_cell OA21x2_ASAP7_75t_R ${prefix}_${name}_ena [list A1 $start_net A2 $temporal_on B $enable Y $enable_new]
}

puts $log "cells added: [llength $added]"
foreach instance $added {
  lassign [$instance getLocation] x y
  puts $log [format "  %s %s at (%.3f, %.3f)" [$instance getName] [[$instance getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
flush $log

# Legalize the new cells only
# Every start cell is locked while the detailed placer runs.
set locked {}
foreach instance [$block getInsts] {
  if {$instance in $added || [$instance getPlacementStatus] ne "PLACED"} continue
  $instance setPlacementStatus LOCKED
  lappend locked $instance
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement
foreach instance $added {
  lassign [$instance getLocation] x y
  puts $log [format "  legalized %s at (%.3f, %.3f)" [$instance getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Route the touched nets again
# Each net that gained or lost a pin loses its wires, and only those are
# routed again.
foreach name [dict keys $touched] {
  if {[[net $name] getSigType] eq "CLOCK"} continue
  set wire [[net $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $reports/eco2_route_drc.rpt {*}$route_args -verbose 1
if {![design_is_routed]} { fail "unrouted nets after the ECO" }
puts $log "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $log "  $name" }

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Scan chains of the ECO database
set file [open $results/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  foreach name [dict get $chains $index] { puts $file "$index $name" }
}
close $file

# Parasitics and timing of the ECO database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(MVR_ECO_SDC)
set_propagated_clock [all_clocks]
proc ps {time} {
  format %.1f [expr {$time * [sta::time_ui_sta 1.0] * 1e12}]
}
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    puts $log [format "worst %s slack at %s: %s ps" [expr {$side eq "max" ? "setup" : "hold"}] $corner [ps [get_property $path slack]]]
  }
}
foreach instance $added {
  foreach side {max min} {
    set worst ""
    foreach corner $::env(CORNERS) {
      foreach path [find_timing_paths -through [get_cells [$instance getName]] -path_delay $side -corner $corner -sort_by_slack] {
        set slack [ps [get_property $path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
    }
    puts $log [format "  %s %s slack through %s: %s ps" [expr {$side eq "max" ? "setup" : "hold"}] "" [$instance getName] $worst]
  }
}
close $log

# Database, DEF and netlist of the ECO
orfs_write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v
