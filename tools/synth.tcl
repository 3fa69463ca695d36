# gatesyn script for mvr at the ASAP7 slow corner
# Run as: gatesyn tools/synth.tcl (settings come from the environment, see tools/tools.mk)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
set_thread_count $::env(NUM_CORES)

# Libraries
# The first file sets the units (ps, fF), so the macros' Liberty (ns, pF) comes last.
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -cache $::env(SYNTH_CACHE) [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty -cache $::env(SYNTH_CACHE) [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Cells
# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan twin.
foreach pattern $::env(SYNTH_DONT_USE) {
  set_dont_use $pattern
}

# Sources
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# Registers keep their names and stay, also where constant or equal from
# reset on, so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n presetn}

# Every module is kept for the cell count by unit; logic is still optimised
# across the borders.
set_keep_hierarchy -all -across

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also where synthesis finds them always open.
set_dont_touch [get_cells -quiet *u_icg]

# Clock gates by register group
# The groups come from the hold-duty report of the workload, named as in the
# flat netlist. With the hierarchy kept, a module boundary is a slash here,
# and only a dot after a generate index stays. A gate takes its test enable
# from a tie cell, and the scan swap moves it to scan_en.
set gated {}
set list [open $::env(SYNTH_GATED_GROUPS) r]
foreach line [split [read $list] \n] {
  if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
    lappend gated [regsub -all {([^\]])\.} $name {\1/}]
  }
}
close $list
if {![llength $gated]} { error "no register groups in $::env(SYNTH_GATED_GROUPS)" }
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_GATE_MIN_BITS) -max_bits $::env(SYNTH_GATE_MAX_BITS) {*}$gated

synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# Reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt

# Cells by unit and by threshold voltage, from the written netlist
set counts [dict create]
set flavours [dict create L 0 R 0 SL 0]
set total 0
set netlist [open $out/$top.v r]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z0-9_]+)\s+\\?([^\s(]+)\s*\($} $line -> cell name]} continue
  if {$cell in {module input output wire assign}} continue
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit] || [llength [split $name .]] == 1} { set unit top }
  dict incr counts $unit
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} { dict incr flavours $flavour }
  incr total
}
close $netlist
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-16s %8s" unit cells]
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-16s %8d" $unit [dict get $counts $unit]]
}
puts $report [format "%-16s %8d" total $total]
puts $report ""
foreach flavour {L R SL} {
  set share [expr {100.0 * [dict get $flavours $flavour] / max($total, 1)}]
  puts $report [format "%-16s %8d %6.1f%%" ${flavour}VT [dict get $flavours $flavour] $share]
}
close $report
