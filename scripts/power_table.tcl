# Power of every cell of the routed netlist from a SAIF, with the clock gate of each register

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design mvr

# The SDC's port budgets need the built tree.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6

# Clock gate and clock port ahead of a register, through the tree's buffers
# and inverters
proc clock_source {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [list none [get_full_name $port]]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list unknown unknown]
    }
    set inst [get_cells -of_objects $driver]
    if {[get_property $inst is_clock_gate]} {
      set gate [get_full_name $inst]
      set input [get_pins -of_objects $inst -filter "is_clock == 1"]
      return [list $gate [lindex [clock_source $input] 1]]
    }
    if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
      return [list unknown [get_property $inst ref_name]]
    }
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
}

foreach register [all_registers -cells] {
  set is_register([get_full_name $register]) 1
}

# Groups as report_power forms them: the SRAMs, cells that drive only
# clocks, registers, and the rest
set table [open $::env(POWER_TABLE) w]
puts $table [join {instance cell group internal_w switching_w leakage_w clock_pin output_pin clock_gate clock_port} \t]
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set drives_clock [llength $outputs]
  foreach pin $outputs {
    if {[get_property $pin clocks] eq ""} {
      set drives_clock 0
    }
  }

  set register_pins {- - - -}
  if {[get_property $inst is_memory]} {
    set group macro
  } elseif {$drives_clock} {
    set group clock
  } elseif {[info exists is_register($name)]} {
    set group sequential
    set clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1 || [llength $outputs] != 1} {
      puts "Error: register $name has [llength $clock_pin] clock pins and [llength $outputs] outputs"
      exit 1
    }
    set register_pins [list [get_property $clock_pin lib_pin_name] [get_property $outputs lib_pin_name] \
      {*}[clock_source $clock_pin]]
  } else {
    set group combinational
  }

  set power [lrange [sta::instance_power $inst $scene] 0 2]
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] $group {*}$power {*}$register_pins] \t]
}
close $table
puts "POWER TABLE WRITTEN"
