# mvr on the ASAP7 platform of OpenROAD-flow-scripts

export DESIGN_NAME = mvr
export DESIGN_NICKNAME = mvr
export PLATFORM = asap7
export MVR_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export MVR_ROOT := $(abspath $(MVR_FLOW_DIR)/..)

# Libraries
# Timing-driven steps run at the slow corner. The netlist mixes all three
# thresholds; RVT comes first, so taps, ties and fill are RVT.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# Repair sees both corners, setup at the slow one and hold at the fast one.
# The SRAMs have a typical view only, which both corners share.
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
# The repairs aim 11 ps above the 4K144 goal of +14 ps. At 45 ps, hold
# repair could not take the setup slack that the port stages' hold buffers
# need (run 33).
export SETUP_SLACK_MARGIN = 25
export SKIP_REPORT_METRICS = 1
# The platform sets DONT_USE_CELLS itself, so flow.mk passes this list on the
# command line. Scan flops come in by the scan swap only, and DFFHQx4 has no
# scan twin.
export MVR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# Synthesis
export SDC_FILE = $(MVR_ROOT)/constraints/mvr_flow.sdc
export MVR_SYNTH_SDC = $(MVR_ROOT)/constraints/mvr_func.sdc

# Floorplan
# The stock utilization only seeds the first floorplan; floorplan.tcl draws
# the outline of the RTL freeze, 54% over the core less the keep-out then.
export CORE_UTILIZATION = 40
export POST_FLOORPLAN_TCL = $(MVR_FLOW_DIR)/floorplan.tcl
export MVR_DIE_WIDTH = 226.80
export MVR_DIE_HEIGHT = 141.48
export MVR_CORE_MARGIN = 1.08
export MVR_DIE_GRID = 1.08
export REMOVE_ABC_BUFFERS = 0

# Scan swap, then macros
export PRE_MACRO_PLACE_TCL = $(MVR_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MVR_FLOW_DIR)/macros.tcl
export MVR_MACRO_CHANNEL = 10
export MVR_MACRO_GAP = 1.08
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5

# Power grid and bumps
export PDN_TCL = $(MVR_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(MVR_FLOW_DIR)/pdn_keepout.tcl
export MVR_BUMP_PITCH = 50
export MVR_BUMP_PAD = 16
export MVR_BUMP_EDGE = 8
export MVR_MESH_WIDTH = 1.6
export MVR_MESH_PITCH = 5.4
export MVR_MESH_COUNT = 3

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MVR_FLOW_DIR)/scan_stitch.tcl
export MVR_SCAN_CHAINS = 17
export MVR_SYNC_FIRST_STAGE = meta_q
export PRE_IO_PLACEMENT_TCL = $(MVR_FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# SRAM clock pins join the register tree, and clock wires are estimated as
# routed on M5 rather than by the platform's mean. The tree's buffers and its
# skew bound are set with the router's own options in tools/tools.mk.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MVR_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(MVR_FLOW_DIR)/cts_finish.tcl
export MVR_SDC = $(MVR_ROOT)/constraints/mvr_flow.sdc
# Port registers further than this from their mean arrival after the tree
# move to a nearer tree net, which leaves the routing room under 5% of the
# period (42 ps).
export MVR_PORT_SKEW_AIM = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(MVR_FLOW_DIR)/port_buffers.tcl
# Threshold recovery keeps 5 ps over the repairs' setup margin, for the
# difference between the router's extraction and sign-off's.
export POST_DETAIL_ROUTE_TCL = $(MVR_FLOW_DIR)/threshold_recovery.tcl
export MVR_RECOVERY_MARGIN = 30

# Final report
# The stock drop analysis is left out by clearing the rails that it reads.
# It takes every M9 strap node as a source and default activity, so its
# figure means nothing here. Sign-off's IR check feeds each rail at the
# bumps with the virus activity.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
