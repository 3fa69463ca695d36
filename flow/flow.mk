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
	$(call mvr_stamp,synth,$(RTL_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(SYNTH_SDC),$(RTL_FILES) $(SYNTH_DONT_USE))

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
	$(call mvr_stamp,floorplan,$(MVR_RESULTS)/1_2_yosys.v $(MVR_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_INPUTS),$(MVR_DONT_USE))

$(MVR_RESULTS)/2_floorplan.odb: $(MVR_HASH)/floorplan.sha
	$(ORFS) do-floorplan

floorplan: $(MVR_RESULTS)/2_floorplan.odb

# Placement: first global placement, scan stitch, pins, timing-driven global
# placement, repair and detailed placement
PLACE_INPUTS = flow/config.mk flow/scan_stitch.tcl flow/pins.tcl

$(MVR_HASH)/place.sha: $(MVR_RESULTS)/2_floorplan.odb mvr-force
	$(call mvr_stamp,place,$(MVR_RESULTS)/2_floorplan.odb $(MVR_RESULTS)/2_floorplan.sdc $(PLACE_INPUTS),$(MVR_DONT_USE))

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
	$(call mvr_stamp,cts,$(MVR_RESULTS)/3_place.odb $(MVR_RESULTS)/3_place.sdc flow/config.mk flow/cts_prepare.tcl flow/cts_finish.tcl constraints/mvr_flow.sdc $(TOOLS_DIR)/tools.mk,$(MVR_DONT_USE))

$(MVR_RESULTS)/4_cts.odb: $(MVR_HASH)/cts.sha
	$(ORFS) do-cts

cts: $(MVR_RESULTS)/4_cts.odb

# Global and detailed routing, fill
$(MVR_HASH)/route.sha: $(MVR_RESULTS)/4_cts.odb mvr-force
	$(call mvr_stamp,route,$(MVR_RESULTS)/4_cts.odb $(MVR_RESULTS)/4_cts.sdc flow/config.mk flow/port_buffers.tcl $(TOOLS_DIR)/tools.mk,$(MVR_DONT_USE))

$(MVR_RESULTS)/5_route.odb: $(MVR_HASH)/route.sha
	$(ORFS) do-route

route: $(MVR_RESULTS)/5_route.odb

# Final report and the GDS, streamed from the routed database
$(MVR_RESULTS)/6_final.gds: $(MVR_RESULTS)/5_route.odb flow/final_prepare.tcl
	$(ORFS) do-finish
	$(ORFS) do-gds

final: $(MVR_RESULTS)/6_final.gds

# Routed views for the project's own checks
$(MVR_BUILD)/final/mvr.def: $(MVR_RESULTS)/6_final.gds
	mkdir -p $(MVR_BUILD)/final
	cp $(MVR_RESULTS)/6_final.def $@
	cp $(MVR_RESULTS)/6_final.v $(MVR_BUILD)/final/mvr.v

# Hand-off views: GDS, abstract, netlist, parasitics, constraints, and a
# timing view for each corner, each corner in a session of its own
MVR_VIEWS = $(MVR_BUILD)/views
VIEW_CORNERS = WC TC BC

$(MVR_VIEWS)/mvr.gds: $(MVR_RESULTS)/6_final.gds flow/views.tcl constraints/mvr_func.sdc constraints/mvr_shift.sdc
	rm -rf $(MVR_VIEWS)
	mkdir -p $(MVR_VIEWS)
	grep -v set_driving_cell constraints/mvr_func.sdc > $(MVR_RESULTS)/mvr_views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(ORFS) run RUN_SCRIPT=$(MVR_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$(corner) \
	  CORNERS= CORNER=$(corner) MVR_VIEW_CORNER=$(corner) MVR_VIEW_DIR=$(abspath $(MVR_VIEWS)) &&) true
	cp constraints/mvr_func.sdc constraints/mvr_shift.sdc $(MVR_VIEWS)/
	cp $(MVR_RESULTS)/6_final.gds $@

views: $(MVR_VIEWS)/mvr.gds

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

# Static drop of each rail from a sign-off run of the routed DEF; the supply
# is the slow corner's
IR_RUN ?= $(BUILD)/signoff/full
IR_DIE = $(shell awk '/^UNITS DISTANCE/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $(IR_RUN)/layout/final.def)

ir-maps:
	mkdir -p $(MVR_BUILD)/pictures
	python3 scripts/ir_map.py $(IR_RUN)/ir/VDD.voltage.csv $(MVR_BUILD)/pictures/ir_VDD.png --die $(IR_DIE) --supply 0.63
	python3 scripts/ir_map.py $(IR_RUN)/ir/VSS.voltage.csv $(MVR_BUILD)/pictures/ir_VSS.png --die $(IR_DIE) --supply 0.63 --ground

# CI: the flow through global placement, its gate, and the equivalence job
ci-flow: $(PLACED_DEF)
	@cat $(MVR_BUILD)/place_gate.txt
	@grep -q '^PASS' $(MVR_BUILD)/place_gate.txt
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(abspath $(MVR_BUILD))/mvr_placed.v
