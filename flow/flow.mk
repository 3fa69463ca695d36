# Layout flow from synthesis to the GDS and the hand-off views
#
# Each stage keeps its database in $(MVR_BUILD)/results. A stage runs again
# only when the content of its inputs changes: a stamp holds the hash of its
# inputs and is rewritten only when that hash differs.

MVR_BUILD ?= $(or $(BUILD),build)/mvr
NUM_CORES ?= 8
MVR_FLOW := $(abspath flow)
MVR_RESULTS = $(MVR_BUILD)/results/asap7/mvr/base
MVR_HASH = $(MVR_BUILD)/hash

# Sources in the order of design.json, else the package first
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),\
  $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv)))

SYNTH_DIR = $(MVR_BUILD)/synth
SYNTH_SDC = constraints/mvr_func.sdc
SYNTH_CACHE = $(MVR_BUILD)/liberty_cache
MVR_DONT_USE := $(shell sed -n 's/^export MVR_DONT_USE *= *//p' flow/config.mk)
SYNTH_DONT_USE = $(MVR_DONT_USE)

# Clock gating by register group: the groups that the workload's hold-duty
# report lists, up to 32 bits behind one gate
SYNTH_GATED_GROUPS = flow/gated_registers.txt
SYNTH_GATE_MIN_BITS = 8
SYNTH_GATE_MAX_BITS = 32

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MVR_FLOW)/config.mk WORK_HOME=$(abspath $(MVR_BUILD)) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS='$(MVR_DONT_USE)' $(LAYOUT_VARS)

# $(call mvr_stamp,stage,files,settings)
define mvr_stamp
@mkdir -p $(MVR_HASH)
@{ sha256sum $(2) | sed 's/ .*//'; printf '%s\n' '$(3)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan place cts route final views pictures ir-maps ci-flow mvr-force
mvr-force:

# Synthesis
$(MVR_HASH)/synth.sha: mvr-force
	$(call mvr_stamp,synth,$(RTL_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(SYNTH_SDC) $(SYNTH_GATED_GROUPS),$(RTL_FILES) $(SYNTH_DONT_USE) $(SYNTH_GATE_MIN_BITS) $(SYNTH_GATE_MAX_BITS) $(MVR_CLK_PERIOD))

$(SYNTH_DIR)/mvr.v: $(MVR_HASH)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR) $(SYNTH_CACHE)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cells_by_unit.txt

$(MVR_RESULTS)/1_synth.odb: $(SYNTH_DIR)/mvr.v constraints/mvr_flow.sdc
	mkdir -p $(MVR_RESULTS)
	cp $(SYNTH_DIR)/mvr.v $(MVR_RESULTS)/1_2_yosys.v
	cp constraints/mvr_flow.sdc $(MVR_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

synth: $(MVR_RESULTS)/1_synth.odb

# Floorplan: die, keep-out, scan swap, macros, taps, power grid
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_keepout.tcl

$(MVR_HASH)/floorplan.sha: $(MVR_RESULTS)/1_synth.odb mvr-force
	$(call mvr_stamp,floorplan,$(MVR_RESULTS)/1_2_yosys.v $(MVR_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_INPUTS),$(MVR_DONT_USE) $(MVR_CLK_PERIOD))

$(MVR_RESULTS)/2_floorplan.odb: $(MVR_HASH)/floorplan.sha
	$(ORFS) do-floorplan

floorplan: $(MVR_RESULTS)/2_floorplan.odb

# Placement: first global placement, scan stitch, pins, timing-driven global
# placement, repair and detailed placement
PLACE_INPUTS = flow/config.mk flow/scan_stitch.tcl flow/pins.tcl

$(MVR_HASH)/place.sha: $(MVR_RESULTS)/2_floorplan.odb mvr-force
	$(call mvr_stamp,place,$(MVR_RESULTS)/2_floorplan.odb $(MVR_RESULTS)/2_floorplan.sdc $(PLACE_INPUTS),$(MVR_DONT_USE) $(MVR_CLK_PERIOD))

$(MVR_RESULTS)/3_place.odb: $(MVR_HASH)/place.sha
	$(ORFS) do-place

# Placed views: DEF for the early sign-off and the floorplan check, netlist
# for the equivalence job, and the gate on constraints, macros and supplies
$(MVR_BUILD)/mvr_placed.def: $(MVR_RESULTS)/3_place.odb flow/export.tcl $(wildcard constraints/*.sdc)
	rm -f $@ $(MVR_BUILD)/place_gate.txt
	$(ORFS) run RUN_SCRIPT=$(MVR_FLOW)/export.tcl RUN_LOG_NAME_STEM=2_export MVR_EXPORT_STAGE=floorplan MVR_EXPORT_DIR=$(abspath $(MVR_BUILD))
	$(ORFS) run RUN_SCRIPT=$(MVR_FLOW)/export.tcl RUN_LOG_NAME_STEM=3_export MVR_EXPORT_STAGE=place MVR_EXPORT_DIR=$(abspath $(MVR_BUILD))
	test -f $@

PLACED_DEF = $(MVR_BUILD)/mvr_placed.def

place: $(PLACED_DEF)

# Clock tree
$(MVR_HASH)/cts.sha: $(MVR_RESULTS)/3_place.odb mvr-force
	$(call mvr_stamp,cts,$(MVR_RESULTS)/3_place.odb $(MVR_RESULTS)/3_place.sdc flow/config.mk flow/cts_prepare.tcl flow/cts_finish.tcl constraints/mvr_flow.sdc $(TOOLS_DIR)/tools.mk,$(MVR_DONT_USE) $(MVR_CLK_PERIOD))

$(MVR_RESULTS)/4_cts.odb: $(MVR_HASH)/cts.sha
	$(ORFS) do-cts

cts: $(MVR_RESULTS)/4_cts.odb

# Global and detailed routing, fill
$(MVR_HASH)/route.sha: $(MVR_RESULTS)/4_cts.odb mvr-force
	$(call mvr_stamp,route,$(MVR_RESULTS)/4_cts.odb $(MVR_RESULTS)/4_cts.sdc flow/config.mk flow/port_buffers.tcl flow/threshold_recovery.tcl $(TOOLS_DIR)/tools.mk,$(MVR_DONT_USE) $(MVR_CLK_PERIOD))

$(MVR_RESULTS)/5_route.odb: $(MVR_HASH)/route.sha
	$(ORFS) do-route

route: $(MVR_RESULTS)/5_route.odb

# Final report and the GDS, streamed from the routed database
$(MVR_RESULTS)/6_final.gds: $(MVR_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

final: $(MVR_RESULTS)/6_final.gds

# Routed views for the project's own checks, of the database that is handed
# off (the flow variant HANDOFF_VARIANT)
HANDOFF_VARIANT ?= base
HANDOFF_RESULTS = $(MVR_BUILD)/results/asap7/mvr/$(HANDOFF_VARIANT)
HANDOFF_FINAL = $(MVR_BUILD)/final/$(HANDOFF_VARIANT)

$(MVR_BUILD)/final/%/mvr.def: $(MVR_BUILD)/results/asap7/mvr/%/6_final.gds
	mkdir -p $(dir $@)
	cp $(dir $<)6_final.def $@
	cp $(dir $<)6_final.v $(dir $@)mvr.v
	cp $(dir $<)6_final.spef $(dir $@)mvr.spef

# Hand-off views: GDS, abstract, netlist, parasitics, constraints, and a
# timing view for each sign-off corner (named by the platform's corner after
# the colon), each corner in a session of its own
MVR_VIEWS = $(MVR_BUILD)/views
VIEW_CORNERS = SS:WC TT:TC FF:BC
VIEW_FILES = mvr.gds mvr.lef mvr.v mvr.spef $(foreach pair,$(VIEW_CORNERS),mvr_$(firstword $(subst :, ,$(pair))).lib)
VIEW_LEFS = $(addprefix $(ASAP7_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef)

# The router's own extraction gave 11% more wire capacitance than sign-off's
# on the same DEF, so the parasitics come from OpenROAD's extractor with the
# kit's rules, as sign-off's do. The kit has one set of rules, so this one
# SPEF serves the SS, TT and FF views alike.
$(MVR_VIEWS)/mvr.gds: $(HANDOFF_RESULTS)/6_final.gds flow/views.tcl scripts/extract_spef.tcl constraints/mvr_func.sdc
	mkdir -p $(MVR_VIEWS)
	rm -f $(addprefix $(MVR_VIEWS)/,$(VIEW_FILES))
	env SPEF_LEFS='$(VIEW_LEFS)' SPEF_LIBS='$(ASAP7_SS_LIBS)' SPEF_DEF=$(HANDOFF_RESULTS)/6_final.def \
	  SPEF_RC=$(ASAP7_DIR)/setRC.tcl SPEF_RULES=$(ASAP7_DIR)/rcx_patterns.rules SPEF_OUT=$(MVR_VIEWS)/mvr.spef \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/extract_spef.tcl > $(MVR_VIEWS)/extract.log 2>&1 \
	  || { tail -20 $(MVR_VIEWS)/extract.log; exit 1; }
	grep '^cut ' $(MVR_VIEWS)/extract.log
	grep -v set_driving_cell constraints/mvr_func.sdc > $(HANDOFF_RESULTS)/mvr_views.sdc
	$(foreach pair,$(VIEW_CORNERS),$(ORFS) FLOW_VARIANT=$(HANDOFF_VARIANT) run RUN_SCRIPT=$(MVR_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$(firstword $(subst :, ,$(pair))) \
	  CORNERS= CORNER=$(lastword $(subst :, ,$(pair))) MVR_VIEW_CORNER=$(firstword $(subst :, ,$(pair))) \
	  MVR_VIEW_DIR=$(abspath $(MVR_VIEWS)) MVR_VIEW_SPEF=$(abspath $(MVR_VIEWS))/mvr.spef &&) true
	cp $(HANDOFF_RESULTS)/6_final.gds $@

views: $(MVR_VIEWS)/mvr.gds virus-stimulus handoff-sdc

# Pictures of the placed and routed layouts, about 800 pixels wide
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_256x32.lef)
PICTURE = env MVR_PICTURE_LEFS='$(PICTURE_LEFS)' $(or $(PYTHON_EXE),python3) flow/picture.py

$(MVR_BUILD)/pictures/placed.png: $(PLACED_DEF) flow/picture.py
	mkdir -p $(dir $@)
	MVR_PICTURE_LAYOUT=$(PLACED_DEF) MVR_PICTURE_PNG=$(abspath $@) $(PICTURE) 2>/dev/null

$(MVR_BUILD)/pictures/routed.png: $(MVR_BUILD)/final/mvr.def flow/picture.py
	mkdir -p $(dir $@)
	MVR_PICTURE_LAYOUT=$(MVR_BUILD)/final/mvr.def MVR_PICTURE_PNG=$(abspath $@) $(PICTURE) 2>/dev/null

pictures: $(MVR_BUILD)/pictures/placed.png $(MVR_BUILD)/pictures/routed.png

# Static drop of each rail from a sign-off run of the routed DEF, on a fixed
# scale so that maps of two runs compare, and the hot-spot tables
IR_RUN ?= $(BUILD)/signoff/full
IR_SCALE_MV ?= 14
IR_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef
IR_OUT ?= $(MVR_BUILD)/pictures
# configuration of that run, for its SRAM power adders and bump feed points
IR_CONFIG ?= $(CONFIG)

ir-maps:
	mkdir -p $(IR_OUT)
	python3 scripts/ir_map.py $(IR_RUN)/ir/VDD.voltage.csv $(IR_OUT)/ir_VDD.png --supply 0.63 \
	  --max-mv $(IR_SCALE_MV) --def $(IR_RUN)/layout/final.def --lef $(IR_LEFS)
	python3 scripts/ir_map.py $(IR_RUN)/ir/VSS.voltage.csv $(IR_OUT)/ir_VSS.png --supply 0.63 --ground \
	  --max-mv $(IR_SCALE_MV) --def $(IR_RUN)/layout/final.def --lef $(IR_LEFS)
	python3 scripts/ir_hotspots.py $(IR_RUN) --config $(IR_CONFIG) --lef $(IR_LEFS) > $(IR_OUT)/ir_hotspots.rst

# CI: the flow through global placement, its gate, and the equivalence job
ci-flow: $(PLACED_DEF)
	@cat $(MVR_BUILD)/place_gate.txt
	@grep -q '^PASS' $(MVR_BUILD)/place_gate.txt
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(abspath $(MVR_BUILD))/mvr_placed.v

# Power-virus stimulus: the ports of the testbench's virus run on the RTL, and
# the switching activity of the routed netlist over its 20,000 cycles. The
# workload's activity is made the same way, for comparison.
FINAL_NETLIST ?= $(HANDOFF_FINAL)/mvr.v
$(HANDOFF_FINAL)/mvr.v: $(HANDOFF_FINAL)/mvr.def ;

ACTIVITY_DIR = $(MVR_BUILD)/activity
.PRECIOUS: $(ACTIVITY_DIR)/%_rtl.log $(ACTIVITY_DIR)/%.saif
activity_window = $$(awk '/^WINDOW/ {print $$$(1)}' $(2))

# A stem is the bench run, with _4k144 for the run clocked at 701.4 ps
# (workload_4k144), since the activity in time follows the clock.
activity_args = +test=$(firstword $(subst _4k144, ,$(1))) $(if $(findstring _4k144,$(1)),+period_ns=0.7014)

$(ACTIVITY_DIR)/%_rtl.log: $(SIM_RTL_FILES) $(TB_DIR)/mvr_tb.sv $(TB_DIR)/mvr_model.sv $(TB_DIR)/checks/port_dump_tb.sv
	mkdir -p $(ACTIVITY_DIR)
	$(call port_dump,$(call activity_args,$*),$(ACTIVITY_DIR)/$*.vcd,$@.new) || { tail -20 $@.new; exit 1; }
	grep -E '^(BENCH|WINDOW|MACRO)' $@.new
	grep -q '^BENCH PASS' $@.new && grep -q '^WINDOW' $@.new
	mv $@.new $@

$(ACTIVITY_DIR)/%.saif: $(ACTIVITY_DIR)/%_rtl.log $(FINAL_NETLIST) scripts/saif_cells.py
	$(call netlist_activity,$(FINAL_NETLIST),$(call activity_args,$*),$(call activity_window,2,$<),$@,$(ACTIVITY_DIR)/$*_gates.log) \
	  || { tail -20 $(ACTIVITY_DIR)/$*_gates.log; exit 1; }
	grep -q '^BENCH PASS' $(ACTIVITY_DIR)/$*_gates.log
	python3 scripts/saif_cells.py --netlist $(FINAL_NETLIST) --saif $(basename $@)_nets.saif --scope mvr_tb/dut \
	  --duration $$(( $(call activity_window,5,$<) - $(call activity_window,2,$<) )) --output $@

$(MVR_VIEWS)/mvr_virus.vcd: $(ACTIVITY_DIR)/virus_rtl.log
	mkdir -p $(MVR_VIEWS)
	cp $(ACTIVITY_DIR)/virus.vcd $@

$(MVR_VIEWS)/mvr_virus.saif: $(ACTIVITY_DIR)/virus.saif
	mkdir -p $(MVR_VIEWS)
	cp $< $@

.PHONY: virus-stimulus
virus-stimulus: $(MVR_VIEWS)/mvr_virus.vcd $(MVR_VIEWS)/mvr_virus.saif
