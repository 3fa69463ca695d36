# Scan flop swap, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Each plain flop becomes the scan flop of the same strength and threshold,
# with SI on its own output until the chains are stitched. The cleared flops
# (port handshakes and reset synchronizers) have no scan twin in the kit.
set swapped 0
set kept {}
set cleared {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> strength flavour]} {
    set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_${flavour}]
  } elseif {[regexp {^DFFLQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> strength flavour]} {
    set scan_master [$db findMaster SDFLx${strength}_ASAP7_75t_${flavour}]
  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    lappend cleared $inst
    continue
  } else {
    if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend kept "[$inst getName] ($master)" }
    continue
  }

  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
    [$scan_flop findITerm QN] connect $output
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_en
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

# Scan muxes for the cleared flops
# An AO22 on scan_en and its complement stands in front of D, with its scan
# input on the flop's own output until the chains are stitched. scan_en holds
# the clears off in shift.
if {[llength $cleared]} {
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] scan_en_inverter]
  set scan_en_n [odb::dbNet_create $block scan_en_n]
  [$inverter findITerm A] connect $scan_en
  [$inverter findITerm Y] connect $scan_en_n
}
set mux_master [$db findMaster AO22x1_ASAP7_75t_R]
foreach inst $cleared {
  set name [$inst getName]
  set mux [odb::dbInst_create $block $mux_master "${name}_scan_mux"]
  set data [odb::dbNet_create $block "${name}_scan_d"]
  [$mux findITerm A1] connect [[$inst findITerm D] getNet]
  [$mux findITerm A2] connect $scan_en_n
  [$mux findITerm B1] connect [[$inst findITerm QN] getNet]
  [$mux findITerm B2] connect $scan_en
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $data
  [$mux findITerm Y] connect $data
}

# Test enables of the clock gates that synthesis added
# Synthesis ties them low. On scan_en every gate is open in shift, so each
# flop behind one still shifts.
# Repair at the floorplan may already have buffered scan_en to some of them,
# by buffers or by pairs of inverters.
proc ::mvr_buffered_from {net root} {
  set inverted 0
  while {$net ne "NULL" && $net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq $root && !$inverted}]
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {[::mvr_buffered_from $net $scan_en]} continue
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
  }
  if {!$tied} { error "scan swap: [$inst getName] has its test enable on [expr {$net eq "NULL" ? "no net" : [$net getName]}]" }
  $test_enable disconnect
  $test_enable connect $scan_en
  incr gates
}

puts "Scan swap: $swapped flops swapped, [llength $cleared] cleared flops given a scan mux, [llength $kept] kept off the chains, $gates clock gates put on scan_en"
foreach entry $kept { puts "  kept $entry" }
