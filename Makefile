# Barite-MVR build: simulation, synthesis, layout, hand-off views and sign-off

BUILD ?= build

# The database is built at 1.4256 GHz (4K144). The constraints of both rates
# judge it, so every reader of constraints/ is given the main clock's period
# in ps, and the rules that read them at 1.188 GHz set their own.
PERIOD_4K120 = 841.7
PERIOD_4K144 = 701.4
export MVR_CLK_PERIOD ?= $(PERIOD_4K144)
rate_period = $(if $(filter 4k144,$(1)),$(PERIOD_4K144),$(PERIOD_4K120))
CONFIG := signoff/mvr.toml
CONFIG_4K144 := signoff/mvr_4k144.toml
CONFIG_ECO3 := signoff/mvr_eco3.toml
CONFIG_ECO3_4K144 := signoff/mvr_eco3_4k144.toml
SIGNOFF ?= signoff
JOBS ?= 4
CHECKS_DIR ?= $(abspath $(BUILD))/checks
export TMPDIR ?= /tmp

.PHONY: all ci signoff signoff-ci signoff-ci-4k144 signoff-ci-eco3 signoff-ci-eco3-4k144 early checks selftests pending clean
.PHONY: check-cells check-cells-selftest check-skew check-skew-selftest check-lanes check-lanes-selftest
.PHONY: check-floorplan check-floorplan-routed check-floorplan-selftest check-floorplan-wire-selftest
.PHONY: check-views check-views-selftest virus-figures

all: place

# Sources of the project's own simulations: release 2.0's RTL and bench,
# unless ECO 3's patched copies are given (see eco/eco3.mk)
SIM_RTL_FILES ?= $(RTL_FILES)
TB_DIR ?= tb
BENCH_DESIGN ?= design.json

# tool commands, flow stages and the hand-off SDC
include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk

# ECO 3 on release 2.0
include eco/eco3.mk

FINAL_DEF ?= $(HANDOFF_FINAL)/mvr.def
FINAL_NETLIST ?= $(HANDOFF_FINAL)/mvr.v

# equivalence job and own netlist simulations, on the paths above
include tools/checks.mk

# power report, register hold duty and the workload power check
include flow/power.mk

# CI on every landing
# Sign-off of the sources, the flow through global placement with its gate
# and the equivalence job, the early sign-off on the placed DEF, and the
# floorplan check. Mutants run since the bench passes, and coverage since
# the RTL freeze.
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci: signoff-ci signoff-ci-4k144 signoff-ci-eco3 signoff-ci-eco3-4k144 check-designs ci-flow early check-floorplan selftests

signoff-ci:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

# The 4K144 configuration judges the same sources, so CI checks its lock and
# its design description alone.
signoff-ci-4k144:
	$(SIGNOFF) run $(CONFIG_4K144) --only lock,design --out $(BUILD)/signoff/ci_4k144

# ECO 3: the patches apply to copies of rtl/ and tb/, the lock holds at both
# rates, and the patched bench passes on the patched RTL.
signoff-ci-eco3: eco3-sources
	$(SIGNOFF) run $(CONFIG_ECO3) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci_eco3

signoff-ci-eco3-4k144: eco3-sources
	$(SIGNOFF) run $(CONFIG_ECO3_4K144) --only lock,design --out $(BUILD)/signoff/ci_eco3_4k144

early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Whole sign-off from a clean checkout, outside CI
# The flow builds release 2.0 to GDS, ECO 3 runs on its routed database, and
# the hand-off views come from the ECO database. Sign-off judges release 2.0
# at both rates on its own database, then ECO 3 at both rates, one run at a
# time. The own checks run on both databases whatever sign-off says. The
# target fails if a sign-off run fails or if an own check fails without its
# row in the pending list. SIGNOFF_FLAGS=--record renews runs/signoff.csv
# once the figures have moved.
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS = $(CONFIG):full $(CONFIG_4K144):full_4k144 $(CONFIG_ECO3):eco3 $(CONFIG_ECO3_4K144):eco3_4k144

signoff: $(FINAL_DEF) eco3 eco3-synth
	$(MAKE) --no-print-directory eco3-views
	status=0; \
	  $(foreach run,$(SIGNOFF_RUNS),$(SIGNOFF) run $(firstword $(subst :, ,$(run))) -j $(JOBS) $(SIGNOFF_FLAGS) \
	    --out $(BUILD)/signoff/$(lastword $(subst :, ,$(run))) || status=1;) \
	  $(MAKE) --no-print-directory pending OWN_CHECKS='$(OWN_CHECKS_LAYOUT)' CHECKS_DIR=$(CHECKS_DIR)/base || status=1; \
	  $(MAKE) --no-print-directory pending $(ECO3_VARS) OWN_CHECKS='$(OWN_CHECKS) reference-slack:reference_setup_slack' || status=1; \
	  test $$status -eq 0

# Design descriptions of the other configurations: design.json with the main
# clock at 701.4 ps, and ECO 3's at both rates with the patched sources and
# the bench runs that the patch adds. make designs writes them, and CI checks
# that the committed copies are current.
DESIGN_4K144 = designs/mvr_4k144.json
DESIGN_ECO3 = designs/mvr_eco3.json
DESIGN_ECO3_4K144 = designs/mvr_eco3_4k144.json
DESIGN_RATE = python3 scripts/design_rate.py design.json
ECO3_DESIGN_ARGS = --sources build/eco3/src $(foreach run,$(ECO3_RUNS),--run '$(subst ~, ,$(run))')
DESIGN_OUTPUTS = $(DESIGN_4K144):0.7014: $(DESIGN_ECO3):0.8417:eco3 $(DESIGN_ECO3_4K144):0.7014:eco3
design_args = --period-ns $(word 2,$(subst :, ,$(1))) $(if $(word 3,$(subst :, ,$(1))),$(ECO3_DESIGN_ARGS))

.PHONY: designs check-designs check-designs-selftest
designs:
	$(foreach entry,$(DESIGN_OUTPUTS),$(DESIGN_RATE) $(firstword $(subst :, ,$(entry))) $(call design_args,$(entry)) &&) true

check-designs:
	@mkdir -p $(CHECKS_DIR)/designs
	@$(foreach entry,$(DESIGN_OUTPUTS),$(DESIGN_RATE) $(CHECKS_DIR)/$(firstword $(subst :, ,$(entry))) $(call design_args,$(entry)) \
	  && { cmp -s $(CHECKS_DIR)/$(firstword $(subst :, ,$(entry))) $(firstword $(subst :, ,$(entry))) \
	  || { echo "DESIGNS FAIL: $(firstword $(subst :, ,$(entry))) is not current, run make designs"; exit 1; }; } &&) true
	@echo "DESIGNS PASS: $(foreach entry,$(DESIGN_OUTPUTS),$(firstword $(subst :, ,$(entry)))) are current"

# The case is design.json itself, at the 1.188 GHz period.
check-designs-selftest:
	@if $(MAKE) --no-print-directory check-designs DESIGN_4K144=design.json > /dev/null 2>&1; then \
	  echo "design check passed a stale description"; exit 1; fi

# Floorplan and scan targets
FLOORPLAN_DEF ?= $(MVR_BUILD)/mvr_floorplan.def
FLOORPLAN_SCRIPT = python3 scripts/check_floorplan.py --config flow/config.mk --lef-dir $(ASAP7_DIR)/lef \
  --start $(FLOORPLAN_DEF) --chains $(SCAN_CHAINS)

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_SCRIPT) --placed $(PLACED_DEF)

# The placed views also bring the floorplan's DEF, which the check starts from.
check-floorplan-routed: $(FINAL_DEF) $(PLACED_DEF)
	$(FLOORPLAN_SCRIPT) --placed $(FINAL_DEF) --stage routed

# The case puts a cell inside the PLL keep-out.
check-floorplan-selftest:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/check_floorplan.py --config flow/config.mk --lef-dir $(ASAP7_DIR)/lef \
	  --start tests/cases/floorplan_keepout.def --placed tests/cases/floorplan_keepout.def \
	  > $(CHECKS_DIR)/floorplan_case.log 2>&1; then \
	  echo "floorplan check passed a design with a cell in the keep-out"; exit 1; \
	else grep 'FAIL keep-out start cells' $(CHECKS_DIR)/floorplan_case.log; fi

# The case routes one wire across the keep-out.
check-floorplan-wire-selftest:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/check_floorplan.py --config flow/config.mk --lef-dir $(ASAP7_DIR)/lef --stage routed \
	  --start tests/cases/floorplan_wire.def --placed tests/cases/floorplan_wire.def \
	  > $(CHECKS_DIR)/floorplan_wire_case.log 2>&1; then \
	  echo "floorplan check passed a design with a wire in the keep-out"; exit 1; \
	else grep 'FAIL keep-out wires' $(CHECKS_DIR)/floorplan_wire_case.log; fi

# SLVT share of the routed cells
check-cells: $(FINAL_DEF)
	python3 scripts/cell_share.py $(FINAL_DEF)

check-cells-selftest:
	@if python3 scripts/cell_share.py tests/cases/slvt_heavy.def; then \
	  echo "SLVT share check passed a design with 60% SLVT"; exit 1; fi

# Lane count: only LANES = 16 is provided, and every other value must stop
# elaboration with a message
LANES_SOURCES = $(TB_DIR)/models/ICGx1_ASAP7_75t_R.v $(SRAM_MODELS) $(SIM_RTL_FILES)

check-lanes:
	sh scripts/check_lanes.sh "16" "16 8 12 24" $(LANES_SOURCES)

# The case claims that LANES = 8 elaborates.
check-lanes-selftest:
	@if sh scripts/check_lanes.sh "16 8" "8" $(LANES_SOURCES); then \
	  echo "lane check passed a lane count that the RTL rejects"; exit 1; fi

# Main-domain skew and insertion delay at every corner, on the routed DEF
# with its extracted parasitics. The spread must keep 8 ps of the
# specification's 80 ps at each corner.
FINAL_SPEF ?= $(HANDOFF_FINAL)/mvr.spef
SKEW_CORNERS = SS TT FF
SKEW_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef
skew_libs = $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)) $(SRAM_LIBS)
SKEW_RUN = env SKEW_LEFS='$(SKEW_LEFS)' SKEW_CLOCK=clk SKEW_LIMIT_PS=72 \
  openroad -no_init -exit scripts/clock_skew.tcl

check-skew: $(addprefix check-skew-,$(SKEW_CORNERS))

check-skew-%: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)
	@SKEW_CORNER=$* SKEW_LIBS='$(call skew_libs,$*)' SKEW_DEF=$(FINAL_DEF) SKEW_SPEF=$(FINAL_SPEF) \
	  SKEW_SDC=constraints/mvr_func.sdc $(SKEW_RUN) > $(CHECKS_DIR)/skew_$*.log 2>&1; \
	  grep -E '^(clock|insertion|CLOCK SKEW)' $(CHECKS_DIR)/skew_$*.log || tail -5 $(CHECKS_DIR)/skew_$*.log; \
	  grep -q '^CLOCK SKEW PASS' $(CHECKS_DIR)/skew_$*.log

# The case has one flop behind sixteen buffers.
check-skew-selftest:
	@mkdir -p $(CHECKS_DIR)
	@env SKEW_CORNER=SS SKEW_LIBS='$(call skew_libs,SS)' SKEW_NETLIST=tests/cases/skew_unbalanced.v \
	  SKEW_SDC=tests/cases/skew_unbalanced.sdc $(SKEW_RUN) > $(CHECKS_DIR)/skew_case.log 2>&1; \
	  grep '^CLOCK SKEW FAIL' $(CHECKS_DIR)/skew_case.log || { echo "skew check passed an unbalanced tree"; exit 1; }

# Latest and earliest arrival of scan_en at the scan flops and clock gates,
# counted from its pin, on the routed netlist of a sign-off run at SS
SCAN_ENABLE_RUN ?= $(BUILD)/signoff/full
SCAN_ENABLE_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) $(SRAM_LIBS)

.PHONY: scan-enable-report
scan-enable-report:
	@mkdir -p $(CHECKS_DIR)
	@env SCAN_ENABLE_LEFS='$(SKEW_LEFS)' SCAN_ENABLE_LIBS='$(SCAN_ENABLE_LIBS)' SCAN_ENABLE_CORNER=SS \
	  SCAN_ENABLE_NETLIST=$(SCAN_ENABLE_RUN)/layout/final.v SCAN_ENABLE_SPEF=$(SCAN_ENABLE_RUN)/parasitics/SS.spef \
	  SCAN_ENABLE_SDC=constraints/mvr_shift.sdc openroad -no_init -no_splash -exit scripts/scan_enable_arrival.tcl \
	  > $(CHECKS_DIR)/scan_enable.txt 2>&1; status=$$?; \
	  grep -E '^(scan_en|load|clock gate|scan |other|  [A-Za-z_]|SCAN ENABLE)' $(CHECKS_DIR)/scan_enable.txt; \
	  echo "report with paths: $(CHECKS_DIR)/scan_enable.txt"; exit $$status

# Setup endpoints by unit and path group, and the worst paths in full, on
# the routed netlist and SS parasitics of a sign-off run, at the rate of
# MVR_CLK_PERIOD. TIMING_SLACK_MAX lists endpoints up to that slack in ps.
TIMING_RUN ?= $(BUILD)/signoff/full
TIMING_SLACK_MAX ?= 0
TIMING_DIR ?= $(CHECKS_DIR)/timing_$(MVR_CLK_PERIOD)
TIMING_CONSTRAINTS ?= constraints/mvr_func.sdc

.PHONY: timing-report
timing-report:
	@mkdir -p $(TIMING_DIR)
	@env TIMING_LIBS='$(SCAN_ENABLE_LIBS)' TIMING_NETLIST=$(TIMING_RUN)/layout/final.v TIMING_SPEF=$(TIMING_RUN)/parasitics/SS.spef \
	  TIMING_SDC='$(TIMING_CONSTRAINTS)' TIMING_SLACK_MAX=$(TIMING_SLACK_MAX) TIMING_PATHS=10 TIMING_OUT=$(TIMING_DIR)/endpoints.tsv \
	  sta -no_splash -exit scripts/timing_groups.tcl > $(TIMING_DIR)/paths.txt 2>&1 || { tail -20 $(TIMING_DIR)/paths.txt; exit 1; }
	@grep -q '^TIMING GROUPS WRITTEN' $(TIMING_DIR)/paths.txt
	@python3 scripts/timing_groups.py $(TIMING_DIR)/endpoints.tsv | tee $(TIMING_DIR)/summary.txt
	@echo "paths in full: $(TIMING_DIR)/paths.txt"

# Hand-off views read back against the port table and the floorplan
# Clock-to-output delays are compared between corners at the SDC's output load
# and a clock slew of 20 ps.
VIEWS_CHECK = python3 scripts/check_views.py --signoff $(CONFIG) --slew 20 --load 4

check-views: $(MVR_VIEWS)/mvr.gds
	@mkdir -p $(CHECKS_DIR)
	@$(VIEWS_CHECK) --interface doc/interface.rst --def $(HANDOFF_RESULTS)/6_final.def --lef $(MVR_VIEWS)/mvr.lef \
	  --liberty $(MVR_VIEWS)/mvr_SS.lib $(MVR_VIEWS)/mvr_TT.lib $(MVR_VIEWS)/mvr_FF.lib \
	  --netlist $(MVR_VIEWS)/mvr.v --spef $(MVR_VIEWS)/mvr.spef | tee $(CHECKS_DIR)/views.log
	@grep -q '^VIEWS CHECK PASS' $(CHECKS_DIR)/views.log

# The cases are a small block whose views pass, then the same with one output
# pin moved to the north edge, with that pin left out of the fast view, with
# an abstract that obstructs the keep-out, and with a sign-off configuration
# whose included file is missing.
VIEWS_CASE = $(VIEWS_CHECK) --interface tests/cases/views_ports.rst --def tests/cases/views_outline.def

check-views-selftest:
	@mkdir -p $(CHECKS_DIR)
	@$(VIEWS_CASE) --lef tests/cases/views_good.lef \
	  --liberty $(addprefix tests/cases/views_,SS.lib TT.lib FF.lib) > $(CHECKS_DIR)/views_case.log 2>&1 \
	  || { cat $(CHECKS_DIR)/views_case.log; echo "views check failed the good case"; exit 1; }
	@if $(VIEWS_CASE) --lef tests/cases/views_pin_north.lef \
	  --liberty $(addprefix tests/cases/views_,SS.lib TT.lib FF.lib) > $(CHECKS_DIR)/views_north.log 2>&1; then \
	  echo "views check passed a pin on the wrong side"; exit 1; \
	else grep 'FAIL LEF pin sides' $(CHECKS_DIR)/views_north.log; fi
	@if $(VIEWS_CASE) --lef tests/cases/views_good.lef \
	  --liberty $(addprefix tests/cases/views_,SS.lib TT.lib FF_missing_pin.lib) > $(CHECKS_DIR)/views_missing.log 2>&1; then \
	  echo "views check passed a view without a pin"; exit 1; \
	else grep 'FAIL FF ports' $(CHECKS_DIR)/views_missing.log; fi
	@if $(VIEWS_CASE) --lef tests/cases/views_obs_keepout.lef \
	  --liberty $(addprefix tests/cases/views_,SS.lib TT.lib FF.lib) > $(CHECKS_DIR)/views_obs.log 2>&1; then \
	  echo "views check passed an abstract that obstructs the keep-out"; exit 1; \
	else grep 'FAIL LEF keep-out open' $(CHECKS_DIR)/views_obs.log; fi
	@if python3 scripts/check_views.py --signoff tests/cases/views_missing_include.toml --slew 20 --load 4 \
	  --interface tests/cases/views_ports.rst --def tests/cases/views_outline.def --lef tests/cases/views_good.lef \
	  --liberty $(addprefix tests/cases/views_,SS.lib TT.lib FF.lib) > $(CHECKS_DIR)/views_include.log 2>&1; then \
	  echo "views check passed with a configuration whose include is missing"; exit 1; \
	else grep 'no_such_limits' $(CHECKS_DIR)/views_include.log; fi

# Virus figures: SRAM duties, and the power of the virus and the workload at
# SS on the routed netlist with the same parasitics and the same tool
POWER_RUN = env POWER_LIBS='$(ASAP7_SS_LIBS) $(SRAM_LIBS)' POWER_NETLIST=$(FINAL_NETLIST) POWER_SDC=constraints/mvr_func.sdc \
  POWER_SPEF=$(POWER_SPEF) POWER_SCOPE=mvr_tb/dut sta -no_splash -exit scripts/activity_power.tcl

$(ACTIVITY_DIR)/%_power.log: $(ACTIVITY_DIR)/%.saif $(POWER_SPEF) scripts/activity_power.tcl
	POWER_SAIF=$< $(POWER_RUN) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

virus-figures: $(ACTIVITY_DIR)/virus_power.log $(ACTIVITY_DIR)/workload_power.log
	python3 scripts/virus_figures.py --virus-counts $(ACTIVITY_DIR)/virus_rtl.log --virus-saif $(ACTIVITY_DIR)/virus.saif \
	  --virus-power $(ACTIVITY_DIR)/virus_power.log --workload-counts $(ACTIVITY_DIR)/workload_rtl.log \
	  --workload-power $(ACTIVITY_DIR)/workload_power.log | tee $(ACTIVITY_DIR)/virus_figures.txt
	grep -q '^VIRUS FIGURES PASS' $(ACTIVITY_DIR)/virus_figures.txt

# Picture for the README and runs/: cells by unit on the routed DEF
UNIT_MAP_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: layout-picture
layout-picture: $(FINAL_DEF)
	python3 scripts/unit_map.py $(FINAL_DEF) runs/layout.png --lef $(UNIT_MAP_LEFS)

# Own checks of the first full pass, and the bad inputs that each must fail
checks: check-reset check-reset-netlist check-scan check-cells check-skew check-floorplan-routed check-lanes check-random-start check-views \
  check-handoff-sdc check-power-workload

selftests: check-designs-selftest check-floorplan-selftest check-floorplan-wire-selftest check-reset-selftest check-scan-selftest check-cells-selftest check-skew-selftest \
  check-views-selftest check-lanes-selftest check-random-start-selftest check-handoff-sdc-selftest check-power-workload-selftest \
  check-reference-slack-selftest check-pending-selftest

# Own checks with their keys in the pending list; a failed check prints its
# row, and fails the target unless a pending list already has that key with
# a reason
OWN_CHECKS = reset:four_state_reset reset-netlist:four_state_reset_netlist scan:scan_shift cells:slvt_share skew:main_clock_skew floorplan-routed:floorplan_routed lanes:lane_count random-start:random_start views:hand_off_views \
  handoff-sdc:hand_off_sdc power-workload:power_workload

# The checks of the layout alone, which release 2.0's database also gets
# beside the ECO's
OWN_CHECKS_LAYOUT = reset-netlist:four_state_reset_netlist scan:scan_shift cells:slvt_share skew:main_clock_skew floorplan-routed:floorplan_routed

PENDING_LISTS ?= $(wildcard tb/pending signoff/pending)

pending:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/pending
	@status=0; \
	for pair in $(OWN_CHECKS); do \
	  check=$${pair%%:*}; key=$(PENDING_PREFIX)$${pair#*:}; \
	  if $(MAKE) --no-print-directory -j3 check-$$check > $(CHECKS_DIR)/$$check.out 2>&1; then \
	    echo "pass $$key"; \
	  else \
	    echo "fail $$key"; \
	    summary=$$(grep -E '(CHECK|SHARE|SKEW|SDC|SLACK) FAIL|^FAIL' $(CHECKS_DIR)/$$check.out | head -3 | \
	      sed -E 's/^ERROR: [^ ]+ //; s/^(RESET CHECK|SCAN CHECK|SLVT SHARE|CLOCK SKEW|HANDOFF SDC|POWER CHECK|REFERENCE SLACK) FAIL:? //; s/^FAIL //' | paste -sd ';' -); \
	    printf '%-20s %s\n' "$$key" "$${summary:-did not run, see $(CHECKS_DIR)/$$check.out}" >> $(CHECKS_DIR)/pending; \
	    if ! awk -v key="$$key" '$$1 == key && NF > 1 { found = 1 } END { exit !found }' $(PENDING_LISTS) /dev/null; then \
	      echo "fail $$key has no row with a reason in the pending list ($(or $(PENDING_LISTS),none found))"; status=1; \
	    fi; \
	  fi; \
	done; \
	if [ -s $(CHECKS_DIR)/pending ]; then echo "rows for the pending list in $(CHECKS_DIR)/pending:"; cat $(CHECKS_DIR)/pending; fi; \
	exit $$status

# A check that cannot run, with no row, with a row that gives no reason and
# with a row and its reason
PENDING_SELFTEST_DIR = $(CHECKS_DIR)/pending_selftest

.PHONY: check-pending-selftest
check-pending-selftest:
	@if $(MAKE) --no-print-directory -s pending OWN_CHECKS='nosuch:demo_key' CHECKS_DIR=$(PENDING_SELFTEST_DIR) > /dev/null 2>&1; then \
	  echo "pending passed a failed check without its row"; exit 1; fi
	@if $(MAKE) --no-print-directory -s pending OWN_CHECKS='nosuch:demo_key' CHECKS_DIR=$(PENDING_SELFTEST_DIR) \
	  PENDING_LISTS=tests/cases/pending_no_reason > /dev/null 2>&1; then \
	  echo "pending passed a failed check whose row gives no reason"; exit 1; fi
	@$(MAKE) --no-print-directory -s pending OWN_CHECKS='nosuch:demo_key' CHECKS_DIR=$(PENDING_SELFTEST_DIR) \
	  PENDING_LISTS=tests/cases/pending_with_reason > /dev/null 2>&1 || { echo "pending failed a check that has its row"; exit 1; }
	@echo "pending fails a check without its row or reason, and passes one with both"

clean:
	rm -rf $(BUILD)/mvr $(BUILD)/signoff $(BUILD)/checks
