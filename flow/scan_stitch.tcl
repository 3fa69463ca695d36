# Scan chains stitched by location, after the first global placement

set block [ord::get_db_block]
set chain_count $::env(MVR_SCAN_CHAINS)

# Scan elements: scan flops, and cleared flops behind their scan mux
proc ::mvr_is_scan {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { return 1 }
  if {![string match DFFASRHQN* $master]} { return 0 }
  expr {[[$inst getBlock] findInst "[$inst getName]_scan_mux"] ne "NULL"}
}

proc ::mvr_scan_input {inst} {
  if {[string match SDF* [[$inst getMaster] getName]]} { return [$inst findITerm SI] }
  [[$inst getBlock] findInst "[$inst getName]_scan_mux"] findITerm B1
}

proc ::mvr_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc ::mvr_clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [::mvr_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops in the fan-in of a data pin, up to three gates back
proc ::mvr_data_sources {iterm} {
  set found {}
  set front [list $iterm]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach pin $front {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      set driver [::mvr_driver $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[::mvr_is_scan $inst]} { lappend found $inst; continue }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend next $input }
      }
    }
    set front $next
  }
  return $found
}

# The scan flop whose data pin alone reads an output, through buffers and
# inverters that have no other reader (QN flops need an inverter between stages)
proc ::mvr_single_reader {iterm} {
  set inst [$iterm getInst]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin getInst] ne $inst && [$pin isInputSignal] && [[$pin getMTerm] getName] ne "SI"} {
        lappend loads $pin
      }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set reader [$load getInst]
    if {[::mvr_is_scan $reader]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $reader : ""}]
    }
    set outputs {}
    foreach pin [$reader getITerms] {
      if {[$pin isOutputSignal]} { lappend outputs $pin }
    }
    if {[llength $outputs] != 1} { return "" }
    set inst $reader
    set iterm [lindex $outputs 0]
  }
  return ""
}

# Flops by clock domain
set domain [dict create]
foreach inst [$block getInsts] {
  if {![::mvr_is_scan $inst]} continue
  set port [::mvr_clock_port [$inst findITerm CLK]]
  if {$port ni {clk pclk}} {
    error "scan_stitch: [$inst getName] is clocked from '$port', not clk or pclk"
  }
  dict set domain $inst $port
}

# Synchronizer first stages: a flop whose data comes from a flop of the other
# clock and whose output feeds the data pin of one flop alone, its follower.
# Each is chained with its follower right behind it, so that no chain ends on
# a first stage and the first stage still feeds only the second.
set follower [dict create]
set followed [dict create]
dict for {inst port} $domain {
  set foreign 0
  foreach source [::mvr_data_sources [$inst findITerm D]] {
    if {[dict exists $domain $source] && [dict get $domain $source] ne $port} { set foreign 1 }
  }
  if {!$foreign} continue
  set next [::mvr_single_reader [$inst findITerm QN]]
  if {$next eq ""} continue
  if {![dict exists $domain $next] || [dict exists $followed $next]} continue
  dict set follower $inst $next
  dict set followed $next $inst
  puts "Scan stitch: [$next getName] follows synchronizer stage [$inst getName]"
}

# Reset synchronizers take no foreign data, so their first stages are found
# by name, with the second stage of the same synchronizer behind each.
set first_stage $::env(MVR_SYNC_FIRST_STAGE)
dict for {inst port} $domain {
  set name [$inst getName]
  if {![regexp "^(.*\\.)${first_stage}(.*)\$" $name -> prefix suffix]} continue
  if {[dict exists $follower $inst]} continue
  set next [$block findInst "${prefix}sync_q${suffix}"]
  if {$next eq "NULL" || ![dict exists $domain $next] || [dict exists $followed $next]} continue
  dict set follower $inst $next
  dict set followed $next $inst
  puts "Scan stitch: [$next getName] follows synchronizer stage $name"
}

# Units to order: single flops, and first stages with their second stage
proc ::mvr_units {flops follower followed} {
  set units {}
  foreach inst $flops {
    if {[dict exists $followed $inst]} continue
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
    lappend units [list $x $y $members]
  }
  return $units
}

# A chain up the west half of its units and down the east half
proc ::mvr_snake {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set up [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $units $half end]]
  set order {}
  foreach unit [concat $up $down] { lappend order {*}[lindex $unit 2] }
  return $order
}

# Columns of equal flop count
proc ::mvr_columns {units count} {
  set total 0
  foreach unit $units { incr total [llength [lindex $unit 2]] }
  set columns {}
  set column {}
  set filled 0
  set index 1
  foreach unit [lsort -integer -index 0 $units] {
    lappend column $unit
    incr filled [llength [lindex $unit 2]]
    if {$index < $count && $filled >= round(double($total) * $index / $count)} {
      lappend columns $column
      set column {}
      incr index
    }
  }
  lappend columns $column
  return $columns
}

proc ::mvr_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch one chain from scan_in[index] to scan_out[index]
proc ::mvr_stitch {block index flops} {
  set net [::mvr_port_net $block "scan_in\[$index\]"]
  foreach inst $flops {
    [::mvr_scan_input $inst] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low: its tie cell goes, and the port moves onto the
  # last flop's output.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm connect $net
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        $iterm disconnect
        set used 0
        foreach pin [$inst getITerms] { if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} { set used 1 } }
        if {!$used} { odb::dbInst_destroy $inst }
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  }
}

# Chains
# The clk flops are cut into columns of equal count, and each chain runs up
# the west half of its column and back down the east half, so both ends lie
# near the south edge where the scan ports are. The pclk flops form one chain.
set main {}
set apb {}
dict for {inst port} $domain {
  if {$port eq "clk"} { lappend main $inst } else { lappend apb $inst }
}

set chains {}
foreach column [::mvr_columns [::mvr_units $main $follower $followed] [expr {$chain_count - 1}]] {
  lappend chains [::mvr_snake $column]
}
lappend chains [::mvr_snake [::mvr_units $apb $follower $followed]]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  ::mvr_stitch $block $index $chain
  puts "Scan chain $index: [llength $chain] flops"
  foreach inst $chain { puts $report "$index [$inst getName]" }
  incr index
}
close $report
puts "Scan stitch: [dict size $follower] synchronizer pairs kept together"
