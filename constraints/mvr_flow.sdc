# mvr layout constraints: functional timing with the scan ports live (times in ps, loads in fF)

# Clocks
# The main clock's period comes from the rate: 841.7 ps at 1.188 GHz (4K120)
# or 701.4 ps at 1.4256 GHz (4K144). Every reader of these constraints sets
# MVR_CLK_PERIOD, and a missing value stops the read.
set clk_period $::env(MVR_CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Luma streams
set luma_inputs [get_ports {prev_tdata* prev_tvalid prev_tlast prev_tuser next_tdata* next_tvalid next_tlast next_tuser}]
set luma_ready [get_ports {prev_tready next_tready}]
# Hold on the stream inputs is repaired against 15 ps less than the budget's
# 0, because their port stages sit one gate from the pins and the routed
# tree clocked some of them 38 ps after the registers' mean, after the
# repair had run (run 31: -12.8 ps at FF).
set stream_hold_margin 15
set_input_delay {*}$main -max 460 $luma_inputs
set_input_delay {*}$main -min [expr {-$stream_hold_margin}] $luma_inputs
set_output_delay {*}$main -max 460 $luma_ready
set_output_delay {*}$main -min 0 $luma_ready

# Field stream
set field_inputs [get_ports {field_tdata* field_tvalid field_tlast field_tuser}]
set_input_delay {*}$main -max 380 $field_inputs
set_input_delay {*}$main -min [expr {-$stream_hold_margin}] $field_inputs
set_output_delay {*}$main -max 380 [get_ports field_tready]
set_output_delay {*}$main -min 0 [get_ports field_tready]

# Vector stream
set vector_outputs [get_ports {vec_tdata* vec_tvalid vec_tlast vec_tuser}]
set_output_delay {*}$main -max 335 $vector_outputs
set_output_delay {*}$main -min 0 $vector_outputs
set_input_delay {*}$main -max 335 [get_ports vec_tready]
set_input_delay {*}$main -min 0 [get_ports vec_tready]

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Resets
set_input_delay {*}$main 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n and presetn are asynchronous to both clocks and reach only their reset
# synchronizers, which release on the clock. The delay from the pin to every
# clear is bounded to one main clock period, and removal is the
# synchronizer's job.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing is a request or acknowledge level
# into a two-flop synchronizer, or data held stable around that handshake, so
# the delay is bounded to one main clock period and hold is not checked.
# The bounds also take scan_en launched on one clock at the other's loads.
# Its hold there is the same check as from the load's own clock, because
# both of its input delays count from time 0 at the pins.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Scan ports
# The layout times the chain ends on the main clock at half its period, far
# tighter than the 10 ns shift, so that hold is repaired on the shift paths.
set main_scan_in [get_ports {{scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]} {scan_in[8]} {scan_in[9]} {scan_in[10]} {scan_in[11]} {scan_in[12]} {scan_in[13]} {scan_in[14]} {scan_in[15]}}]
set main_scan_out [get_ports {{scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]} {scan_out[8]} {scan_out[9]} {scan_out[10]} {scan_out[11]} {scan_out[12]} {scan_out[13]} {scan_out[14]} {scan_out[15]}}]
set_input_delay {*}$main -max [expr {$clk_period / 2}] $main_scan_in
set_input_delay {*}$main -min 0 $main_scan_in
set_output_delay {*}$main -max [expr {$clk_period / 2}] $main_scan_out
set_output_delay {*}$main -min 0 $main_scan_out
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# Scan enable
# As in scan shift, scan_en counts from each clock's edge at its pin, so that
# hold repair delays the early branches of its tree against the insertion
# delay of either clock. The shift mode's 5.5 ns max can't be met in the
# functional clk period, so scan_en gets its own bound from the pin without
# the capture latency: 841.7 ps at either rate. Its tree with the two delay
# cells reaches its last load at about 757 ps at SS, and the crossing bounds
# above, one period at 701.4 ps, would have setup repair speed the tree up
# against hold repair. In functional use scan_en is held at 0, and in shift
# its bound is 5.5 ns. The max is 0 so that the tree and its hold cells get
# all of the bound. With 200 ps, setup repair sped the tree up against hold
# repair, and scan_en missed hold at SS after routing.
set_input_delay -clock clk -min 0 [get_ports scan_en]
set_input_delay -clock clk -max 0 [get_ports scan_en]
set_input_delay -clock pclk -min 0 -add_delay [get_ports scan_en]
set_input_delay -clock pclk -max 0 -add_delay [get_ports scan_en]
set_max_delay 841.7 -ignore_clock_latency -from [get_ports scan_en]
