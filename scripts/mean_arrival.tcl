# Registers nearest the mean clock arrival of clk at one corner, from the
# database and parasitics of a sign-off run

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

# Design as sign-off reads it
# The database carries the SRAMs as blocks, so the mean leaves their clock
# pins out, as it does in sign-off's own sessions.
foreach lib [setting MEAN_LIBS] { read_liberty $lib }
read_db [setting MEAN_DB]
set spef [setting MEAN_SPEF]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc [setting MEAN_SDC]
set_propagated_clock [all_clocks]

# Register sign-off's procedure takes
set outside [at_mean_arrival clk]
if {[llength $outside] != 4} {
  error "mean_arrival: no reference register for clk"
}
set chosen [get_full_name [lindex $outside end]]

# Every register, midway between early and late
lassign [::clock_arrival::measure clk] name pins means
if {[dict size $means] != 1} {
  error "mean_arrival: expected one corner, found [dict keys $means]"
}
set mean [lindex [dict values $means] 0]
set ranked {}
dict for {pin corners} $pins {
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  dict for {key time} [::clock_arrival::edges $vertex rise min] {
    if {[lindex $key 0] eq "clk" && [lindex $key 2] eq "rise"} { set early $time }
  }
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 0] eq "clk" && [lindex $key 2] eq "rise"} { set late $time }
  }
  if {$early eq "" || $late eq ""} continue
  set middle [lindex [dict values $corners] 0]
  lappend ranked [list [expr {abs($middle - $mean)}] [get_full_name $pin] $middle $early $late]
}
set count [setting MEAN_COUNT]
if {[llength $ranked] < $count} {
  error "mean_arrival: only [llength $ranked] registers with a rising clk, fewer than $count"
}

# Report
puts [format "MEAN ARRIVAL clk %s ps over %d registers, sign-off's register %s" \
  [ps $mean] [dict size $pins] $chosen]
puts [format "%10s %10s %10s %10s  %s" "off" "middle" "early" "late" "register"]
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
  lassign $entry off label middle early late
  puts [format "%10s %10s %10s %10s  %s" [ps $off] [ps $middle] [ps $early] [ps $late] $label]
}
