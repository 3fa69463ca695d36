include = ["signoff/mvr.limits.toml", "signoff/mvr_common.toml"]
design = "design.json"

# release 2.0's routed database
[files]
synth = "$build/mvr/results/asap7/mvr/base/1_2_yosys.v"
def = "$build/mvr/results/asap7/mvr/base/6_final.def"
gds = "$build/mvr/results/asap7/mvr/base/6_final.gds"

# 1.188 GHz (4K120), on the same database as signoff/mvr_4k144.toml
[[mode]]
name = "func"
sdc = ["constraints/mvr_func.sdc"]
vars = { MVR_CLK_PERIOD = "841.7" }

[[mode]]
name = "shift"
sdc = ["constraints/mvr_shift.sdc"]
vars = { MVR_CLK_PERIOD = "841.7" }

# Release 2.0 at the slower rate: what release 1.2 met, with cells' power at
# the virus at most 10% above release 1.2's 15.41 mW (36.15 mW of SRAMs
# and 16.95 mW of cells)
[[goal]]
figure = "power_mw"
max = 53.1

# functional setup keeps 5% of the period at SS
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.042

# main-domain skew keeps 8 ps of the 80 ps limit
[[goal]]
figure = "clock_skew_ns"
max = 0.072

# throughput against the specification's 256 cycles a vector (205 in release 1.2)
[[goal]]
figure = "bench_cycles_per_vector"
max = 256

[power]
# SRAM power at the virus above what Liberty gives (3.5 mW a 256x64 and
# 2.0 mW a 256x32, less the smallest Liberty figure of each in the virus run)
macro_mw.fakeram_256x64 = 1.022
macro_mw.fakeram7_256x32 = 1.758
