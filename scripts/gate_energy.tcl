# Energy in one clk cycle of a clock gate, a holding flop and its hold mux,
# from the slow-corner Liberty, and the register width at which a gate pays

foreach lib $::env(ENERGY_LIBS) {
  read_liberty $lib
}

# Each clock pin gets a buffer of its own, whose switching power is then the
# charge of that pin alone. The flops hold (D never toggles), and the mux
# holds while its data input toggles every cycle.
set netlist [file join $::env(ENERGY_DIR) gate_energy.v]
set file [open $netlist w]
puts $file {module gate_energy (clk, data);
  input clk, data;
  wire clk_closed, clk_open, clk_scan, clk_plain, gclk_closed, gclk_open, qn_scan, qn_plain, q_scan, mux_out, tie0, tie1;
  TIELOx1_ASAP7_75t_R tie_low (.L(tie0));
  TIEHIx1_ASAP7_75t_R tie_high (.H(tie1));
  BUFx2_ASAP7_75t_R drive_closed (.A(clk), .Y(clk_closed));
  BUFx2_ASAP7_75t_R drive_open (.A(clk), .Y(clk_open));
  BUFx2_ASAP7_75t_R drive_scan (.A(clk), .Y(clk_scan));
  BUFx2_ASAP7_75t_R drive_plain (.A(clk), .Y(clk_plain));
  ICGx1_ASAP7_75t_R gate_closed (.CLK(clk_closed), .ENA(tie0), .SE(tie0), .GCLK(gclk_closed));
  ICGx1_ASAP7_75t_R gate_open (.CLK(clk_open), .ENA(tie1), .SE(tie0), .GCLK(gclk_open));
  SDFHx1_ASAP7_75t_R flop_scan (.CLK(clk_scan), .D(mux_out), .SE(tie0), .SI(tie0), .QN(qn_scan));
  DFFHQNx1_ASAP7_75t_R flop_plain (.CLK(clk_plain), .D(tie0), .QN(qn_plain));
  INVx1_ASAP7_75t_R hold_inverter (.A(qn_scan), .Y(q_scan));
  AO32x1_ASAP7_75t_R hold_mux (.A1(tie1), .A2(q_scan), .A3(q_scan), .B1(tie0), .B2(data), .Y(mux_out));
endmodule}
close $file
read_verilog $netlist
link_design gate_energy

set period $::env(ENERGY_PERIOD)
set slew $::env(ENERGY_SLEW)
create_clock -name clk -period $period [get_ports clk]
set_input_transition $slew [all_inputs]
set_propagated_clock [all_clocks]

# Every pin but the clocks and the mux's data input is still, each at its
# tied level. The timer would otherwise propagate activity from the tie
# cells, and it passes the clock through a gate whatever its enable.
set_power_activity -input_ports data -activity 1 -duty 0.5
foreach pin [get_pins {tie_*/* gate_*/ENA gate_*/SE gate_closed/GCLK flop_*/D flop_*/S? flop_*/QN hold_*/A* hold_*/B1 hold_*/Y}] {
  set duty 0.5
  if {[get_nets -of_objects $pin] eq [get_nets tie0]} {
    set duty 0
  } elseif {[get_nets -of_objects $pin] eq [get_nets tie1]} {
    set duty 1
  }
  set_power_activity -pins $pin -activity 0 -duty $duty
}
set_power_activity -pins [get_pins gate_closed/GCLK] -activity 0 -duty 0

# Energy in fJ a cycle of each part of a cell's power (W), the period in ps
proc energy {inst} {
  global period
  set result {}
  foreach watts [lrange [sta::instance_power [get_cells $inst] [sta::cmd_scene]] 0 2] {
    lappend result [expr {$watts * $period * 1e3}]
  }
  return $result
}

puts [format "Energy a cycle at %.1f ps and %.0f ps slew, fJ" $period $slew]
puts [format "%-34s %9s %9s %9s" cell internal pin leakage]
foreach {label inst driver} {
  "ICGx1 closed (CLK only)" gate_closed drive_closed
  "ICGx1 open (GCLK unloaded)" gate_open drive_open
  "SDFHx1 holding" flop_scan drive_scan
  "DFFHQNx1 holding" flop_plain drive_plain
  "AO32x1 hold mux, data toggling" hold_mux ""
  "INVx1 hold feedback" hold_inverter ""
} {
  lassign [energy $inst] internal switching leakage
  set pin 0.0
  if {$driver ne ""} {
    set pin [lindex [energy $driver] 1]
  }
  set cost($inst) [list $internal $pin $leakage]
  puts [format "%-34s %9.3f %9.3f %9.4f" $label $internal $pin $leakage]
}

# A gate costs its clock pin in every cycle and its output in the cycles it
# is open. It saves each bit's clock pin (internal energy and the pin's
# charge) in the cycles where the bit holds, and the hold mux, which is then
# left out. A group's gate is closed in about the cycles where it holds.
proc total {inst} {
  global cost
  return [expr [join $cost($inst) +]]
}
set flop_clock [expr {[lindex $cost(flop_scan) 0] + [lindex $cost(flop_scan) 1]}]
set mux_leakage [expr {[lindex $cost(hold_mux) 2] + [lindex $cost(hold_inverter) 2]}]
puts ""
puts [format "SDFHx1 clock pin a held cycle: %.3f fJ, hold mux leakage a cycle: %.4f fJ" $flop_clock $mux_leakage]
foreach duty {0.5 0.7 0.9} {
  set gate [expr {$duty * [total gate_closed] + (1 - $duty) * [total gate_open]}]
  set width [expr {$gate / ($duty * $flop_clock + $mux_leakage)}]
  puts [format "hold duty %.0f%%: gate %.3f fJ a cycle, break-even width %.2f bits" [expr {100 * $duty}] $gate $width]
}
