# ECO 1 on release 1.0: scan_en timed in scan shift, its hold misses mended
# by delay cells on the routed database. The rest is release 1.0's
# configuration.
include = "signoff/mvr_eco1.limits.toml"
design = "design.json"

# build folder, and the results of the ECO (base for release 1.0's own
# database, to time it with the ECO's constraints)
[vars]
build = "build"
eco = "eco1"

[files]
synth = "$build/mvr/results/asap7/mvr/base/1_2_yosys.v"
def = "$build/mvr/results/asap7/mvr/$eco/6_final.def"
gds = "$build/mvr/results/asap7/mvr/$eco/6_final.gds"

# Release 1.0's routed database. The ECO adds delay cells and buffers on the
# scan_en tree, and moves or removes no cell of release 1.0.
[frozen]
start = "$build/mvr/results/asap7/mvr/base/6_final.def"
keep = ["logic", "pins", "outline", "clock_tree", "placement"]

# ECO 1's targets: scan_en meets setup and hold in scan shift
[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.0

# Release 1.0's figures, which the ECO must not make worse: run 13's, and
# for scan shift those of release 1.0's database with this configuration's
# constraints (its worst setup is the rst_n recovery, which release 1.0's
# shift mode did not time)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.069986

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008682

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.374193

[[goal]]
figure = "port_skew_ns"
max = 0.014383

[[goal]]
figure = "drc_violations"
max = 0

[[goal]]
figure = "die_area_um2"
max = 32087.664

# project models with plain overwrite; the kit's ORs each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/mvr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"

# Scan ports in functional mode carry no functional data, and get half a
# period of their chain's clock each side, as the layout gives them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Register names that synthesis writes differently from the RTL
[[retimed]]
registers = ["u_bicubic.h3_parts"]
reason = "synthesis names the bits of this array of packed structs by frame, sample and bit, the RTL check by frame and flat bit, so 432 of them find no partner; the equivalence check proves the netlist against synthesis"

# Crossings between clk and pclk, both ways, by a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_req", "u_regs.config_ack", "u_regs.status_req", "u_regs.u_status_req_sync.sync_q"]
reason = "request and acknowledge levels of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held"]
to = ["u_regs.in_use"]
reason = "the held register set stays still from the request until the acknowledge falls, and in_use takes it only through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_held"]
to = ["u_regs.error_reg", "u_regs.frames_reg", "u_regs.irq_status", "u_regs.status_reg"]
reason = "the status snapshot stays still until the synchronized acknowledge returns, and the pclk side captures it only on the synchronized request"

# Resets, each released by its own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.meta_q", "u_rst_clk.sync_q"]
modes = ["func"]
reason = "rst_n is asynchronous to both clocks and reaches only the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_pclk.meta_q", "u_rst_pclk.sync_q"]
modes = ["func"]
reason = "presetn is asynchronous to both clocks and reaches only the pclk reset synchronizer"

# In scan shift scan_en is timed rather than held, so the reset hold gates
# pass the resets and each reaches its synchronizer as in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.meta_q", "u_rst_clk.sync_q"]
modes = ["shift"]
reason = "rst_n is asynchronous to both clocks and reaches only the clk reset synchronizer, through the gate that scan_en holds inactive during a shift"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_pclk.meta_q", "u_rst_pclk.sync_q"]
modes = ["shift"]
reason = "presetn is asynchronous to both clocks and reaches only the pclk reset synchronizer, through the gate that scan_en holds inactive during a shift"

# Field words as the candidate search reads them
[[allow]]
what = "unread_input"
names = ["field_tdata[19]", "field_tdata[20]", "field_tdata[21]", "field_tdata[22]", "field_tdata[23]", "field_tdata[24]", "field_tdata[25]", "field_tdata[26]", "field_tdata[27]", "field_tdata[28]", "field_tdata[29]", "field_tdata[30]", "field_tdata[31]"]
reason = "the candidate search takes the vector and occlusion class of each previous-field word; its match cost (bits 31:19) is not stored"

[power]
# Generated by scripts/bumps.py for a die of 226.800 x 141.480 um; do not edit by hand.
# 13 VDD and 10 VSS bumps on a 50 um pitch each,
# none over the PLL keep-out.
sources.VDD = [["M9", 8.000, 2.907], ["M9", 8.000, 8.240], ["M9", 8.000, 13.573], ["M9", 13.400, 2.907], ["M9", 13.400, 8.240], ["M9", 13.400, 13.573], ["M9", 18.800, 2.907], ["M9", 18.800, 8.240], ["M9", 18.800, 13.573], ["M9", 8.000, 52.907], ["M9", 8.000, 58.240], ["M9", 8.000, 63.573], ["M9", 13.400, 52.907], ["M9", 13.400, 58.240], ["M9", 13.400, 63.573], ["M9", 18.800, 52.907], ["M9", 18.800, 58.240], ["M9", 18.800, 63.573], ["M9", 8.000, 102.907], ["M9", 8.000, 108.240], ["M9", 8.000, 113.573], ["M9", 13.400, 102.907], ["M9", 13.400, 108.240], ["M9", 13.400, 113.573], ["M9", 18.800, 102.907], ["M9", 18.800, 108.240], ["M9", 18.800, 113.573], ["M9", 58.000, 2.907], ["M9", 58.000, 8.240], ["M9", 58.000, 13.573], ["M9", 63.400, 2.907], ["M9", 63.400, 8.240], ["M9", 63.400, 13.573], ["M9", 68.800, 2.907], ["M9", 68.800, 8.240], ["M9", 68.800, 13.573], ["M9", 58.000, 52.907], ["M9", 58.000, 58.240], ["M9", 58.000, 63.573], ["M9", 63.400, 52.907], ["M9", 63.400, 58.240], ["M9", 63.400, 63.573], ["M9", 68.800, 52.907], ["M9", 68.800, 58.240], ["M9", 68.800, 63.573], ["M9", 58.000, 102.907], ["M9", 58.000, 108.240], ["M9", 58.000, 113.573], ["M9", 63.400, 102.907], ["M9", 63.400, 108.240], ["M9", 63.400, 113.573], ["M9", 68.800, 102.907], ["M9", 68.800, 108.240], ["M9", 68.800, 113.573], ["M9", 108.000, 2.907], ["M9", 108.000, 8.240], ["M9", 108.000, 13.573], ["M9", 113.400, 2.907], ["M9", 113.400, 8.240], ["M9", 113.400, 13.573], ["M9", 118.800, 2.907], ["M9", 118.800, 8.240], ["M9", 118.800, 13.573], ["M9", 108.000, 52.907], ["M9", 108.000, 58.240], ["M9", 108.000, 63.573], ["M9", 113.400, 52.907], ["M9", 113.400, 58.240], ["M9", 113.400, 63.573], ["M9", 118.800, 52.907], ["M9", 118.800, 58.240], ["M9", 118.800, 63.573], ["M9", 108.000, 102.907], ["M9", 108.000, 108.240], ["M9", 108.000, 113.573], ["M9", 113.400, 102.907], ["M9", 113.400, 108.240], ["M9", 113.400, 113.573], ["M9", 118.800, 102.907], ["M9", 118.800, 108.240], ["M9", 118.800, 113.573], ["M9", 158.000, 2.907], ["M9", 158.000, 8.240], ["M9", 158.000, 13.573], ["M9", 163.400, 2.907], ["M9", 163.400, 8.240], ["M9", 163.400, 13.573], ["M9", 168.800, 2.907], ["M9", 168.800, 8.240], ["M9", 168.800, 13.573], ["M9", 158.000, 52.907], ["M9", 158.000, 58.240], ["M9", 158.000, 63.573], ["M9", 163.400, 52.907], ["M9", 163.400, 58.240], ["M9", 163.400, 63.573], ["M9", 168.800, 52.907], ["M9", 168.800, 58.240], ["M9", 168.800, 63.573], ["M9", 208.000, 2.907], ["M9", 208.000, 8.240], ["M9", 208.000, 13.573], ["M9", 213.400, 2.907], ["M9", 213.400, 8.240], ["M9", 213.400, 13.573], ["M9", 218.800, 2.907], ["M9", 218.800, 8.240], ["M9", 218.800, 13.573], ["M9", 208.000, 52.907], ["M9", 208.000, 58.240], ["M9", 208.000, 63.573], ["M9", 213.400, 52.907], ["M9", 213.400, 58.240], ["M9", 213.400, 63.573], ["M9", 218.800, 52.907], ["M9", 218.800, 58.240], ["M9", 218.800, 63.573]]
sources.VSS = [["M9", 33.000, 27.907], ["M9", 33.000, 33.240], ["M9", 33.000, 38.573], ["M9", 38.400, 27.907], ["M9", 38.400, 33.240], ["M9", 38.400, 38.573], ["M9", 43.800, 27.907], ["M9", 43.800, 33.240], ["M9", 43.800, 38.573], ["M9", 33.000, 77.907], ["M9", 33.000, 83.240], ["M9", 33.000, 88.573], ["M9", 38.400, 77.907], ["M9", 38.400, 83.240], ["M9", 38.400, 88.573], ["M9", 43.800, 77.907], ["M9", 43.800, 83.240], ["M9", 43.800, 88.573], ["M9", 33.000, 127.907], ["M9", 33.000, 133.240], ["M9", 33.000, 138.573], ["M9", 38.400, 127.907], ["M9", 38.400, 133.240], ["M9", 38.400, 138.573], ["M9", 43.800, 127.907], ["M9", 43.800, 133.240], ["M9", 43.800, 138.573], ["M9", 83.000, 27.907], ["M9", 83.000, 33.240], ["M9", 83.000, 38.573], ["M9", 88.400, 27.907], ["M9", 88.400, 33.240], ["M9", 88.400, 38.573], ["M9", 93.800, 27.907], ["M9", 93.800, 33.240], ["M9", 93.800, 38.573], ["M9", 83.000, 77.907], ["M9", 83.000, 83.240], ["M9", 83.000, 88.573], ["M9", 88.400, 77.907], ["M9", 88.400, 83.240], ["M9", 88.400, 88.573], ["M9", 93.800, 77.907], ["M9", 93.800, 83.240], ["M9", 93.800, 88.573], ["M9", 83.000, 127.907], ["M9", 83.000, 133.240], ["M9", 83.000, 138.573], ["M9", 88.400, 127.907], ["M9", 88.400, 133.240], ["M9", 88.400, 138.573], ["M9", 93.800, 127.907], ["M9", 93.800, 133.240], ["M9", 93.800, 138.573], ["M9", 133.000, 27.907], ["M9", 133.000, 33.240], ["M9", 133.000, 38.573], ["M9", 138.400, 27.907], ["M9", 138.400, 33.240], ["M9", 138.400, 38.573], ["M9", 143.800, 27.907], ["M9", 143.800, 33.240], ["M9", 143.800, 38.573], ["M9", 133.000, 77.907], ["M9", 133.000, 83.240], ["M9", 133.000, 88.573], ["M9", 138.400, 77.907], ["M9", 138.400, 83.240], ["M9", 138.400, 88.573], ["M9", 143.800, 77.907], ["M9", 143.800, 83.240], ["M9", 143.800, 88.573], ["M9", 133.000, 127.907], ["M9", 133.000, 133.240], ["M9", 133.000, 138.573], ["M9", 138.400, 127.907], ["M9", 138.400, 133.240], ["M9", 138.400, 138.573], ["M9", 143.800, 127.907], ["M9", 143.800, 133.240], ["M9", 143.800, 138.573], ["M9", 183.000, 27.907], ["M9", 183.000, 33.240], ["M9", 183.000, 38.573], ["M9", 188.400, 27.907], ["M9", 188.400, 33.240], ["M9", 188.400, 38.573], ["M9", 193.800, 27.907], ["M9", 193.800, 33.240], ["M9", 193.800, 38.573]]
# SRAM power at the virus above what Liberty gives (3.5 mW a 256x64 and
# 2.0 mW a 256x32, less the smallest Liberty figure of each in the virus run)
macro_mw.fakeram_256x64 = 1.022
macro_mw.fakeram7_256x32 = 1.758
