# Skew and insertion delay of one clock at one corner, from SKEW_* settings

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner [env_or SKEW_CORNER typical]
set clock_name [env_or SKEW_CLOCK clk]
set limit_ps [env_or SKEW_LIMIT_PS 80]

# Libraries and design
foreach lef [env_or SKEW_LEFS ""] {
  read_lef $lef
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
if {[env_or SKEW_DEF ""] ne ""} {
  read_def $::env(SKEW_DEF)
} else {
  read_verilog $::env(SKEW_NETLIST)
  link_design mvr
}

# The SDC's port budgets need the built tree.
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {[env_or SKEW_SPEF ""] ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics "SPEF"
} elseif {[env_or SKEW_RCX_RULES ""] ne ""} {
  extract_parasitics -ext_model_file $::env(SKEW_RCX_RULES)
  set parasitics "extracted"
} else {
  set parasitics "none"
}

# Late clock arrival at every register clock pin of the clock. Early and
# late arrivals differ by the derates, so only the late ones are compared.
set clock [get_clocks $clock_name]
set registers [all_registers -clock $clock -edge_triggered]
set pins [get_pins -of_objects $registers -filter "is_clock==1"]
set count 0
set earliest ""
set latest ""
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { continue }
  if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  incr count
}
if {$count == 0 || $earliest eq ""} {
  puts "CLOCK SKEW FAIL $corner: no register clock pins of $clock_name with an arrival"
  exit 1
}

# Library time unit to ps
set unit_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
set insertion_min [expr {$earliest * $unit_ps}]
set insertion_max [expr {$latest * $unit_ps}]
set spread [expr {$insertion_max - $insertion_min}]

puts [format "clock %s at %s: %d register clock pins, parasitics %s" $clock_name $corner $count $parasitics]
puts [format "insertion delay %.1f to %.1f ps, spread %.1f ps" $insertion_min $insertion_max $spread]
set verdict [expr {$spread <= $limit_ps ? "PASS" : "FAIL"}]
puts [format "CLOCK SKEW %s %s: %.1f ps spread, limit %s ps, insertion %.1f to %.1f ps" \
  $verdict $corner $spread $limit_ps $insertion_min $insertion_max]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
