# mvr scan shift mode (times in ps, loads in fF)

# Clocks
# Both clocks shift at 100 MHz and stay asynchronous to each other.
create_clock -name clk -period 10000 [get_ports clk]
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

# Main clock ports, half the shift period each side
set main_inputs [get_ports {prev_tdata* prev_tvalid prev_tlast prev_tuser next_tdata* next_tvalid next_tlast next_tuser field_tdata* field_tvalid field_tlast field_tuser vec_tready {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]} {scan_in[8]} {scan_in[9]} {scan_in[10]} {scan_in[11]} {scan_in[12]} {scan_in[13]} {scan_in[14]} {scan_in[15]}}]
set main_outputs [get_ports {prev_tready next_tready field_tready vec_tdata* vec_tvalid vec_tlast vec_tuser {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]} {scan_out[8]} {scan_out[9]} {scan_out[10]} {scan_out[11]} {scan_out[12]} {scan_out[13]} {scan_out[14]} {scan_out[15]}}]
set_input_delay {*}$main -max 5000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 5000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs

# APB clock ports and the pclk chain
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* {scan_in[16]}}]
set apb_outputs [get_ports {prdata* pready pslverr irq {scan_out[16]}}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan enable
# The tester may change scan_en right on a clock edge at the block's pins, so
# it counts from each clock's edge at its port, not from the registers' mean
# arrival, and is timed against both clocks at every load. Hold then starts a
# whole insertion delay (about 340 ps for clk at SS) before the port budget's zero.
# The 5.5 ns max is half the shift period plus 500 ps for that delay, so both
# sides are tighter than the budget.
set_input_delay -clock clk -min 0 [get_ports scan_en]
set_input_delay -clock clk -max 5500 [get_ports scan_en]
set_input_delay -clock pclk -min 0 -add_delay [get_ports scan_en]
set_input_delay -clock pclk -max 5500 -add_delay [get_ports scan_en]

# Resets
# The bounds here and on the crossings are one functional period of the main
# clock at the rate (MVR_CLK_PERIOD, in ps).
set clk_period $::env(MVR_CLK_PERIOD)
set_input_delay {*}$main 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n and presetn are asynchronous to both clocks and reach only their reset
# synchronizers, which release on the clock. The delay from the pin to every
# clear is bounded to one main clock period, and removal is the
# synchronizer's job.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# No chain crosses between the clocks, so the only crossings are the functional
# handshakes, bounded as in functional mode and without a hold check. The
# bounds start at the registers, because scan_en, launched on either clock,
# is timed in full at the loads of both.
set_max_delay $clk_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks pclk]
set_false_path -hold -from [all_registers -clock pclk] -to [get_clocks clk]
