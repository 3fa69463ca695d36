include = ["signoff/mvr_4k144.limits.toml", "signoff/mvr_common.toml"]
# design.json with the patched RTL and bench of ECO 3 and the main clock at
# 701.4 ps, written by make designs
design = "designs/mvr_eco3_4k144.json"

# ECO 3 on release 2.0's routed database; the equivalence check proves it
# against a synthesis of the patched RTL
[files]
synth = "$build/eco3/synth/mvr.v"
def = "$build/mvr/results/asap7/mvr/eco3/6_final.def"
gds = "$build/mvr/results/asap7/mvr/eco3/6_final.gds"

[frozen]
start = "$build/mvr/results/asap7/mvr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.status_live$_DFF_P_"]
reason = "ports, pins and their order stay as the chip placed release 2.0, which has no port to add; the outline and every start cell's place stay so that the ECO touches only the wires of its own nets; the clock tree keeps its cells and places, and gains only the new pclk register status_live as a sink, which is listed above"

# The status request's second stage holds its own value while presetn is
# low, so that a snapshot that the capture missed lands after the release.
# That hold is an enable on the stage from the stage itself.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_req", "u_regs.config_ack", "u_regs.status_req", "u_regs.u_status_req_sync.sync_q"]
gated_by = ["u_regs.u_status_req_sync.sync_q"]
reason = "the status request's synchronizer holds its second stage high while presetn is low"

# 1.4256 GHz (4K144), on the same database as signoff/mvr_eco3.toml
[[mode]]
name = "func"
sdc = ["constraints/mvr_func.sdc"]
vars = { MVR_CLK_PERIOD = "701.4" }

[[mode]]
name = "shift"
sdc = ["constraints/mvr_shift.sdc"]
vars = { MVR_CLK_PERIOD = "701.4" }

# setup at SS no more than 2 ps below release 2.0's 24.5 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0225

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

# main-domain skew keeps 8 ps of the 80 ps limit
[[goal]]
figure = "clock_skew_ns"
max = 0.072

# throughput against the specification's 256 cycles a vector (205 in release 2.0)
[[goal]]
figure = "bench_cycles_per_vector"
max = 256

# at most 1% above release 2.0's 62.256 mW
[[goal]]
figure = "power_mw"
max = 62.88

# no start cell moves, and the ECO adds at most 100 cells (14 planned)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[power]
# SRAM power at the virus above what Liberty gives, as for release 2.0 at
# this rate (signoff/mvr_4k144.toml gives the derivation)
macro_mw.fakeram_256x64 = 1.252
macro_mw.fakeram7_256x32 = 2.136
