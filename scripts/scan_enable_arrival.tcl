# Arrival of scan_en at the scan flops and clock gates of the routed block

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc ps {time} {
  expr {$time * [sta::time_ui_sta 1.0] * 1e12}
}

proc output_of {inst} {
  get_pins -of_objects $inst -filter "direction==output"
}

# Kind of a load, and the cell whose clock times it. A scan multiplexer
# stands in front of the data pin of its flop.
proc load_kind {pin} {
  set inst [$pin instance]
  set cell [get_property $inst ref_name]
  if {[string match ICG* $cell]} { return [list "clock gate" $inst] }
  if {[string match SDF* $cell]} { return [list "scan flop" $inst] }
  if {[string match *_scan_mux [get_name $inst]]} {
    set flop [[lindex [get_pins -of_objects [get_nets -of_objects [output_of $inst]] -filter "direction==input"] 0] instance]
    return [list "scan mux" $flop]
  }
  return [list "other" ""]
}

proc clock_of {inst} {
  if {$inst eq ""} { return "-" }
  set names {}
  foreach pin [get_pins -of_objects $inst -filter "is_clock==1"] {
    foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
  }
  if {[llength [lsort -unique $names]] != 1} {
    error "[get_full_name $inst] is clocked by '[lsort -unique $names]', not one clock"
  }
  lindex $names 0
}

if {[catch {

# Libraries, netlist and parasitics
# openroad links a netlist only after the LEFs, which sta does not read.
set lefs [expr {[info exists ::env(SCAN_ENABLE_LEFS)] ? $::env(SCAN_ENABLE_LEFS) : ""}]
foreach file [concat $lefs [setting SCAN_ENABLE_LIBS] [setting SCAN_ENABLE_NETLIST] [setting SCAN_ENABLE_SPEF] [setting SCAN_ENABLE_SDC]] {
  if {![file readable $file]} { error "missing input $file" }
}
foreach lef $lefs {
  read_lef $lef
}
foreach lib [setting SCAN_ENABLE_LIBS] {
  read_liberty $lib
}
read_verilog [setting SCAN_ENABLE_NETLIST]
link_design mvr
read_spef [setting SCAN_ENABLE_SPEF]

# Shift-mode constraints
# The mode gives scan_en 0 to 5.5 ns from each clock's edge. Both input delays
# are set to 0 here, so every arrival below is the delay from the scan_en pin,
# with the mode's driver and derates.
set ::clock_tree_built 1
read_sdc [setting SCAN_ENABLE_SDC]
set_propagated_clock [all_clocks]
set port [get_ports scan_en]
set_input_delay 0 -clock clk $port
set_input_delay 0 -clock pclk -add_delay $port

# Fan-out tree: buffers and inverters from the port to the first other cell
set buffers 0
set depth 0
set drivers [list scan_en]
set loads {}
set front [list [list [get_nets scan_en] 0]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net level
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set inst [$pin instance]
      set cell [get_lib_cells -of_objects $inst]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
        set output [output_of $inst]
        lappend drivers [get_full_name $output]
        lappend next [list [get_nets -of_objects $output] [expr {$level + 1}]]
      } else {
        lappend loads [list $pin $level]
        set depth [expr {max($depth, $level)}]
      }
    }
  }
  set front $next
}
if {![llength $loads]} { error "scan_en drives no cell" }

# Every net of the tree must carry extracted parasitics.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated [lmap line [split $report "\n"] { string trim $line }]
set missing 0
foreach driver $drivers {
  if {$driver in $unannotated} { incr missing }
}
if {$missing} { error "$missing nets of the scan_en tree have no parasitics" }

# Arrivals by kind of load and clock, the later edge for the latest and the
# earlier edge for the earliest
set groups [dict create]
foreach item $loads {
  lassign $item pin level
  lassign [load_kind $pin] kind element
  set arrivals {}
  foreach {bound edge} {max rise max fall min rise min fall} {
    set time [get_property $pin arrival_${bound}_$edge]
    if {![string is double -strict $time]} {
      error "no arrival of scan_en at [get_full_name $pin]"
    }
    lappend arrivals [ps $time]
  }
  lassign $arrivals late_rise late_fall early_rise early_fall
  set late [expr {$late_rise >= $late_fall ? [list $late_rise rise] : [list $late_fall fall]}]
  set early [expr {$early_rise <= $early_fall ? [list $early_rise rise] : [list $early_fall fall]}]
  dict lappend groups [list $kind [clock_of $element]] [list {*}$late {*}$early $pin]
}

puts "scan_en at [setting SCAN_ENABLE_CORNER]: $buffers buffers and inverters, at most $depth of them before a load, [llength $loads] loads"
puts [format "%-10s %-5s %6s %10s %10s" load clock pins "earliest" "latest"]
set latest ""
set earliest ""
foreach group [lsort -index 1 [lsort -index 0 [dict keys $groups]]] {
  lassign $group kind clock
  set items [dict get $groups $group]
  set last [lindex [lsort -real -index 0 $items] end]
  set first [lindex [lsort -real -index 2 $items] 0]
  puts [format "%-10s %-5s %6d %7.1f ps %7.1f ps" $kind $clock [llength $items] [lindex $first 2] [lindex $last 0]]
  if {$kind eq "other"} {
    foreach item $items {
      puts [format "  %s %.1f to %.1f ps" [get_full_name [lindex $item 4]] [lindex $item 2] [lindex $item 0]]
    }
    continue
  }
  if {$latest eq "" || [lindex $last 0] > [lindex $latest 0]} { set latest [list {*}$last $clock] }
  if {$earliest eq "" || [lindex $first 2] < [lindex $earliest 2]} { set earliest [list {*}$first $clock] }
}
if {$latest eq ""} { error "scan_en reaches no scan flop, scan multiplexer or clock gate" }

lassign $latest late late_edge - - late_pin late_clock
lassign $earliest - - early early_edge early_pin early_clock
puts [format "SCAN ENABLE latest %.1f ps (%s) at %s, earliest %.1f ps (%s) at %s" \
  $late $late_edge [get_full_name $late_pin] $early $early_edge [get_full_name $early_pin]]

# Paths of the latest and the earliest arrival, each timed by its own clock
report_checks -path_delay max -from $port -${late_edge}_through $late_pin -path_group $late_clock \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay min -from $port -${early_edge}_through $early_pin -path_group $early_clock \
  -fields {fanout cap slew} -digits 1

} message]} {
  puts "SCAN ENABLE ERROR: $message"
  exit 1
}
exit 0
