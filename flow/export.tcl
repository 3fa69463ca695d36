# Placed views, and the gate on the placed design

source $::env(SCRIPTS_DIR)/load.tcl
set out $::env(MVR_EXPORT_DIR)
set failures {}

# Floorplan view, before placement
if {$::env(MVR_EXPORT_STAGE) eq "floorplan"} {
  load_design 2_floorplan.odb 2_floorplan.sdc
  write_def $out/mvr_floorplan.def
  exit
}

# Placed design
load_design 3_place.odb 3_place.sdc
write_def $out/mvr_placed.def.tmp
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mvr_placed.v
set block [ord::get_db_block]

# Timing at the slow corner
estimate_parasitics -placement
set report [open $out/place_timing.txt w]
puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
close $report
report_checks -path_delay max -group_path_count 20 -format end >> $out/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $out/place_timing.txt

# Constraint gaps: every endpoint is timed
check_setup -verbose > $out/check_setup.txt
check_setup -unconstrained_endpoints > $out/unconstrained.txt
set text [read [set file [open $out/unconstrained.txt]]]
close $file
if {[string trim $text] ne ""} { lappend failures "unconstrained endpoints: [string trim $text]" }

# Constraints that match nothing: each mode's SDC is read again with its
# messages caught, and any object it names that is missing fails the gate.
set sdc_files [list $::env(MVR_SDC)]
foreach mode {func shift} {
  lappend sdc_files $::env(MVR_ROOT)/constraints/mvr_$mode.sdc
}
foreach sdc $sdc_files {
  set messages $out/sdc_[file rootname [file tail $sdc]].txt
  sta::redirect_file_begin $messages
  set status [catch { read_sdc $sdc } error]
  sta::redirect_file_end
  if {$status} { lappend failures "[file tail $sdc]: $error" }
  set file [open $messages]
  foreach line [split [read $file] "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      lappend failures "[file tail $sdc]: [string trim $line]"
    }
  }
  close $file
}

# Macros: placed and fixed, allowed orientation, inside the core, no overlap
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "macro $name is [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MY MX R180}} { lappend failures "macro $name is turned [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 12} { lappend failures "[llength $macros] macros, not 12" }

# Supplies: every supply pin on its net, and each net a connected grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr open }
  }
}
if {$open > 0} { lappend failures "$open supply pins unconnected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

# The gate's first line is PASS or FAIL, and each failure follows
set gate [open $out/place_gate.txt w]
puts $gate [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures { puts $gate "  $failure" }
close $gate
file rename -force $out/mvr_placed.def.tmp $out/mvr_placed.def
