# ECO 1 on release 1.0's routed database
#
# Release 1.0's flow builds $(MVR_RESULTS) as it always did. The ECO stage
# starts from its 6_final.odb and writes the ECO database, DEF, netlist and
# GDS as the flow variant eco1.

ECO1_RESULTS = $(MVR_BUILD)/results/asap7/mvr/eco1
ECO1_REPORTS = $(MVR_BUILD)/reports/asap7/mvr/eco1
ECO1_SDC = constraints/mvr_shift.sdc
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1

# Hold target of the rounds, and the delay cells from the smallest up, each
# after the miss in ps above which it is taken. A delay cell drives at most
# three loads, more get a buffer after it.
ECO1_HOLD_TARGET = 10
ECO1_DELAY_CELLS = HB1xp67_ASAP7_75t_R 20 HB2xp67_ASAP7_75t_R 40 HB3xp67_ASAP7_75t_R 60 HB4xp67_ASAP7_75t_R
ECO1_DRIVE_CELL = BUFx4f_ASAP7_75t_R
ECO1_DELAY_LOADS = 3

# Loads within this many ps of the target count as early when the cells
# climb the tree
ECO1_EARLY_MARGIN = 40

# Nets of functional paths within these margins of release 1.0's worst setup
# (SS) and hold (FF) slack are protected, and new wires whose pins span a box
# that meets a protected net's get this spacing rule
ECO1_SETUP_MARGIN = 20
ECO1_HOLD_MARGIN = 5
ECO1_SPACING = *2

.PHONY: eco1

$(MVR_HASH)/eco1.sha: $(MVR_RESULTS)/6_final.gds mvr-force
	$(call mvr_stamp,eco1,$(MVR_RESULTS)/6_final.def eco/eco1.tcl eco/eco1_protect.tcl constraints/mvr_func.sdc $(ECO1_SDC) $(TOOLS_DIR)/tools.mk,$(ECO1_HOLD_TARGET) $(ECO1_DELAY_CELLS) $(ECO1_DRIVE_CELL) $(ECO1_DELAY_LOADS) $(ECO1_EARLY_MARGIN) $(ECO1_SETUP_MARGIN) $(ECO1_HOLD_MARGIN) $(ECO1_SPACING))

$(ECO1_RESULTS)/6_final.def: $(MVR_HASH)/eco1.sha
	rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS)
	$(ECO1_ORFS) run RUN_SCRIPT=$(abspath eco/eco1_protect.tcl) RUN_LOG_NAME_STEM=6_eco1_protect \
	  MVR_ECO_START=$(abspath $(MVR_RESULTS))/6_final.odb MVR_ECO_START_SPEF=$(abspath $(MVR_RESULTS))/6_final.spef \
	  MVR_ECO_FUNC_SDC=$(abspath constraints/mvr_func.sdc) MVR_ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
	  MVR_ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) MVR_ECO_PROTECTED=$(abspath $(ECO1_RESULTS))/eco1_protected.txt
	$(ECO1_ORFS) run RUN_SCRIPT=$(abspath eco/eco1.tcl) RUN_LOG_NAME_STEM=6_eco1 \
	  MVR_ECO_START=$(abspath $(MVR_RESULTS))/6_final.odb MVR_ECO_SDC=$(abspath $(ECO1_SDC)) \
	  MVR_ECO_HOLD_TARGET=$(ECO1_HOLD_TARGET) MVR_ECO_DELAY_CELLS='$(ECO1_DELAY_CELLS)' \
	  MVR_ECO_DRIVE_CELL=$(ECO1_DRIVE_CELL) MVR_ECO_DELAY_LOADS=$(ECO1_DELAY_LOADS) \
	  MVR_ECO_EARLY_MARGIN=$(ECO1_EARLY_MARGIN) MVR_ECO_SPACING='$(ECO1_SPACING)' \
	  MVR_ECO_PROTECTED=$(abspath $(ECO1_RESULTS))/eco1_protected.txt
	test -f $@
	grep -v '^  \|^round' $(ECO1_REPORTS)/eco1.txt

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def
	$(ECO1_ORFS) do-gds

eco1: $(ECO1_RESULTS)/6_final.gds
