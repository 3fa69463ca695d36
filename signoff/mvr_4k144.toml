include = ["signoff/mvr_4k144.limits.toml", "signoff/mvr_common.toml"]
# design.json with the main clock at 701.4 ps, written by make designs, so
# that every bench run, the power virus included, clocks at this rate
design = "designs/mvr_4k144.json"

# release 2.0's routed database
[files]
synth = "$build/mvr/results/asap7/mvr/base/1_2_yosys.v"
def = "$build/mvr/results/asap7/mvr/base/6_final.def"
gds = "$build/mvr/results/asap7/mvr/base/6_final.gds"

# 1.4256 GHz (4K144), on the same database as signoff/mvr.toml
[[mode]]
name = "func"
sdc = ["constraints/mvr_func.sdc"]
vars = { MVR_CLK_PERIOD = "701.4" }

[[mode]]
name = "shift"
sdc = ["constraints/mvr_shift.sdc"]
vars = { MVR_CLK_PERIOD = "701.4" }

# functional setup keeps 2% of the period at SS
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.014

# main-domain skew keeps 8 ps of the 80 ps limit
[[goal]]
figure = "clock_skew_ns"
max = 0.072

# throughput against the specification's 256 cycles a vector (205 in release 1.2)
[[goal]]
figure = "bench_cycles_per_vector"
max = 256

[power]
# SRAM power at the virus above what Liberty gives, with the specification's
# figures scaled by the clock (4.2 mW a 256x64 and 2.4 mW a 256x32), less
# the smallest Liberty figure of each in the virus run. Liberty's part is
# taken from release 1.2's run at 1.188 GHz, its switching part scaled by
# the clock and its 0.13 mW of leakage not.
macro_mw.fakeram_256x64 = 1.252
macro_mw.fakeram7_256x32 = 2.136
