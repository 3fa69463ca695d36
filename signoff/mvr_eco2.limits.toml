# Barite-MVR motion vector refiner: the specification's limits for ECO 2 on release 2.0 of the level mvr at 1.188 GHz, the same as the level's.
kind = "block"
kit = "asap7"

# about 50,000 cells planned; the bar is twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times the power virus; static drop scales with current, so 3 / 1.25
ir_drop_pct = 2.4

[power]
# the targets stand at the slow corner
corner = "SS"
# the grid is sized by the power virus, not the sustained workload
workload = "test=virus"

[routing]
# signals on M1 to M7, power on M8 and M9
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# longest bound on a crossing or an asynchronous input: one main clock period
max_delay_ns = 0.8417

# clocks, functional mode: 1.188 GHz main, 100 MHz APB
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8417
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# luma streams: the frame-store fetch is across the die
[[timing.port]]
name = ["prev_t*", "next_t*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# previous vector field
[[timing.port]]
name = ["field_t*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# vectors: the interpolator is adjacent
[[timing.port]]
name = ["vec_t*"]
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# APB register bank and its interrupt
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift: half the shift period each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput: one vector per block every 256 cycles inside a block row, refill included
[[goal]]
figure = "bench_cycles_per_vector"
max = 256

# outline at RTL freeze: 226.80 by 141.48 um, 54% starting utilization over the core less the keep-out
[[goal]]
figure = "die_area_um2"
max = 32100
