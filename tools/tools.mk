# Synthesis, layout, simulation and equivalence tools
#
# flow/flow.mk and the top Makefile use only the generic names below
# (SYNTHESIZE, LAYOUT_EXE, LAYOUT_RUN, SIMULATE, the equiv target).

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= poppy
EQCHECK ?= eqcheck
NUM_CORES ?= 8

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_SS_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
SRAM_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib

# Synthesis
# Run from the project root with SYNTH_DIR (results), RTL_FILES and
# SYNTH_DONT_USE set by the caller.
SYNTHESIZE = env PLATFORM_DIR=$(ASAP7_DIR) SYNTH_TOP=mvr SYNTH_OUT=$(SYNTH_DIR) \
  SYNTH_SOURCES='$(RTL_FILES)' SYNTH_SDC=$(SYNTH_SDC) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_GATED_GROUPS=$(SYNTH_GATED_GROUPS) SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) SYNTH_GATE_MAX_BITS=$(SYNTH_GATE_MAX_BITS) \
  SYNTH_MACROS='fakeram_256x64 fakeram7_256x32' SYNTH_CACHE=$(SYNTH_CACHE) NUM_CORES=$(NUM_CORES) \
  $(GATESYN) $(TOOLS_DIR)/synth.tcl

# Layout
# The flow's scripts keep to OpenROAD's commands, which the router takes.
LAYOUT_EXE = $(LAYPNR)
LAYOUT_RUN = $(LAYPNR) -exit

# The tree builder trades skew for slack unless -max_skew bounds it. The
# bound keeps a reserve for routing under the 80 ps main-domain limit.
LAYOUT_VARS = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -max_skew 60 \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}'

# Simulation, four-state, for the testbench and netlist runs
SIMULATE = $(POPPY) sim

# The equivalence job and the project's own simulations of netlists are in
# checks.mk, which the top Makefile includes once the flow's paths are known.

TOOLS_EMPTY :=
TOOLS_SPACE := $(TOOLS_EMPTY) $(TOOLS_EMPTY)
TOOLS_COMMA := ,

# The four tools above must be on PATH
.PHONY: check-tools
check-tools:
	@for command in gatesyn laypnr poppy eqcheck; do \
	  command -v $$command >/dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
