# ECO 3 on release 2.0: status events kept through presetn, on the routed database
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
set prefix eco3
set log [open $reports/eco3.txt w]

# Lookup with checks

proc fail {message} {
  error "eco3: $message"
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
  # A cell with anchors goes to their mean instead.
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

# Status capture on pclk
# The state registers load through AO32 gates whose pins are the snapshot
# bit, the load select, the bank's reset, the register and the keep select.
# The same reset gates status_req_seen beside the synchronized request.
set meta [inst {u_regs.u_status_req_sync.meta_q$_DFF_P_}]
set sync [inst {u_regs.u_status_req_sync.sync_q$_DFF_P_}]
set seen [inst {u_regs.status_req_seen$_DFF_P_}]
set sync_true ""
foreach iterm [loads_of [pin_net $sync QN]] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
    set sync_true [pin_net [$iterm getInst] Y]
  }
}
if {$sync_true eq ""} { fail "no inverter gives the synchronized request true" }
set seen_data [driver_of [pin_net $seen D]]
expect_master $seen_data AND2*
if {[pin_net $seen_data A] ne $sync_true} { fail "status_req_seen does not take the synchronized request on pin A" }
set reset_ok [pin_net $seen_data B]

set state_regs {}
foreach bit {0 1} { lappend state_regs [inst "u_regs.status_reg\\\[$bit\\\]\$_DFFE_PP_"] }
for {set bit 0} {$bit < 16} {incr bit} { lappend state_regs [inst "u_regs.frames_reg\\\[$bit\\\]\$_DFFE_PP_"] }
set load ""
set keep ""
foreach flop $state_regs {
  set gate [driver_of [pin_net $flop D]]
  expect_master $gate AO32*
  if {[pin_net $gate A3] ne $reset_ok} { fail "[$gate getName] does not take the bank's reset on A3" }
  if {$load eq ""} {
    set load [pin_net $gate A2]
    set keep [pin_net $gate B2]
  }
  if {[pin_net $gate A2] ne $load || [pin_net $gate B2] ne $keep} {
    fail "[$gate getName] has other select nets than the first state register"
  }
}

# status_live: 0 in presetn, 1 from the first edge after
set live_anchor [chain_anchor [clock_nets_of {u_regs.status_req_seen*}] [xy $seen]]
set live [scan_flop {u_regs.status_live$_DFF_P_} $reset_ok $live_anchor]
set live_n [pin_net $live QN]

# State loads only once status_live is high, and is kept otherwise
set load_live [new_net status_load]
set keep_live [new_net status_keep]
new_cell NOR2x1_ASAP7_75t_R ${prefix}_status_load [list A $keep B $live_n Y $load_live]
new_cell AO21x1_ASAP7_75t_R ${prefix}_status_keep [list A1 $live_n A2 $reset_ok B $keep Y $keep_live]
foreach flop $state_regs {
  set gate [driver_of [pin_net $flop D]]
  move_pin $gate A2 $load_live
  move_pin $gate B2 $keep_live
}

# Request synchronizer: the second stage holds while presetn is low
# Its data become meta | (sync & !presetn). The active-high reset is the
# net that clears IRQ_ENABLE bit 0, through its AO32, AND2 and inverter.
set meta_true [pin_net $sync D]
set meta_inverter [driver_of $meta_true]
expect_master $meta_inverter INV*
if {[pin_net $meta_inverter A] ne [pin_net $meta QN]} {
  fail "[$meta_inverter getName] does not invert the first stage's output"
}
set irq_enable [inst {u_regs.irq_enable\[0\]$_DFFE_PP_}]
set irq_data [driver_of [pin_net $irq_enable D]]
expect_master $irq_data AO32*
set reset_data_driver [driver_of [pin_net $irq_data A2]]
expect_master $reset_data_driver AND2*
set reset_ok_driver [driver_of [pin_net $reset_data_driver A]]
expect_master $reset_ok_driver INV*
set reset_active [pin_net $reset_ok_driver A]

set hold_data [new_net status_req_hold_d]
move_pin $sync D $hold_data
new_cell AO21x1_ASAP7_75t_R ${prefix}_status_req_hold [list A1 $sync_true A2 $reset_active B $meta_true Y $hold_data] \
  [list $sync]

# Snapshot events clear on rst_n
# Bits 0 to 8 are done, taken and the seven error bits. The clk side's
# rst_n is the net that gates the data of status_req, whose other input is
# the acknowledge synchronizer's output. One new buffer drives the gates.
set request [inst {u_regs.status_req$_DFFE_PP_}]
set request_data [driver_of [pin_net $request D]]
expect_master $request_data AND2*
if {[pin_net $request_data A] ne [pin_net [inst {u_regs.u_status_ack_sync.sync_q$_DFF_P_}] QN]} {
  fail "status_req's data gate does not take the acknowledge on pin A"
}
set clk_reset_n [pin_net $request_data B]

set events {}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend events [inst "u_regs.status_held\\\[$bit\\\]\$_DFFE_PP_"]
}
set events_reset_n [new_net status_events_reset_n]
new_cell BUFx2_ASAP7_75t_R ${prefix}_status_events_reset_n [list A $clk_reset_n Y $events_reset_n] $events
foreach flop $events {
  set bit [string map {u_regs.status_held {} $_DFFE_PP_ {} \\ {} [ {} ] {}} [$flop getName]]
  set data [pin_net $flop D]
  set cleared [new_net status_held${bit}_d]
  move_pin $flop D $cleared
  new_cell AND2x2_ASAP7_75t_R ${prefix}_status_held${bit}_d [list A $data B $events_reset_n Y $cleared] [list $flop]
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
detailed_route -output_drc $reports/eco3_route_drc.rpt {*}$route_args -verbose 1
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
