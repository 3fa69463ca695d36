# Setup slack of every failing endpoint, and the worst paths in full, for the
# timing report by unit and path group (scripts/timing_groups.py)

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc ps {time} {
  format %.1f [expr {$time * [sta::time_ui_sta 1.0] * 1e12}]
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  get_property [$pin instance] ref_name
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} { return "-" }
  get_name $clock
}

# Design
foreach lib [setting TIMING_LIBS] { read_liberty $lib }
read_verilog [setting TIMING_NETLIST]
link_design mvr
read_spef [setting TIMING_SPEF]
# The port budgets count from the routed tree's mean arrival.
set ::clock_tree_built 1
# A sign-off run's effective SDC gives its times in ns.
if {[info exists ::env(TIMING_SDC_TIME_UNIT)] && $::env(TIMING_SDC_TIME_UNIT) ne ""} {
  set_cmd_units -time $::env(TIMING_SDC_TIME_UNIT)
}
foreach sdc [setting TIMING_SDC] { read_sdc $sdc }
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Every endpoint below the slack bound, its worst path only
set bound [expr {[setting TIMING_SLACK_MAX] / ([sta::time_ui_sta 1.0] * 1e12)}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
set count [setting TIMING_PATHS]

set out [open [setting TIMING_OUT] w]
puts $out "slack_ps\tstart\tstart_cell\tstart_clock\tend\tend_cell\tend_clock\tdepth\tcells"
set rank 0
set worst {}
foreach end $ends {
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]

  # Logic depth: cells between the launching cell and the endpoint
  set cells {}
  set previous ""
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {$inst eq $previous} continue
    set previous $inst
    lappend cells [get_property $inst ref_name]
  }
  set launch [lindex $cells 0]
  if {[$start_pin is_top_level_port]} {
    set depth [llength $cells]
  } else {
    set depth [expr {[llength $cells] - 1}]
  }

  puts $out [join [list [ps [get_property $end slack]] [get_full_name $start_pin] [cell_of $start_pin] \
    [clock_name [get_property $end startpoint_clock]] [get_full_name $end_pin] [cell_of $end_pin] \
    [clock_name [get_property $end endpoint_clock]] $depth [join $cells ,]] "\t"]

  if {$rank < $count} { lappend worst $end_pin }
  incr rank
}
close $out

# The worst paths in full, once the path list is no longer read
foreach end_pin $worst {
  report_checks -path_delay max -to $end_pin -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
puts "TIMING GROUPS WRITTEN: $rank endpoints at or below [setting TIMING_SLACK_MAX] ps"
