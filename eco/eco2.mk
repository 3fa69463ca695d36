# ECO 2 on release 2.0: CONTROL.temporal_off
#
# rtl/ and tb/ stay as release 2.0 has them. The ECO's sources are copies
# with the patches of this folder applied, and its layout starts from release
# 2.0's routed database.

ECO2_DIR = $(abspath $(BUILD))/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = eco/eco2_rtl.patch $(wildcard eco/eco2_tb.patch)

.PHONY: eco2-sources

# Patched copies of rtl/ and tb/
# A patch that does not apply stops the build, and so does a bench patch that
# takes a line away, since the locked bench's runs must stay as they are.
$(ECO2_SRC)/stamp: $(ECO2_PATCHES) $(wildcard rtl/*.sv) $(shell find tb -type f)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	cd $(ECO2_SRC) && patch -p1 --forward --batch --no-backup-if-mismatch < $(abspath eco/eco2_rtl.patch)
	if [ -f eco/eco2_tb.patch ]; then \
	  ! grep -E '^-[^-]|^-$$' eco/eco2_tb.patch || { echo "eco/eco2_tb.patch removes lines of the locked bench"; exit 1; }; \
	  cd $(ECO2_SRC) && patch -p1 --forward --batch --no-backup-if-mismatch < $(abspath eco/eco2_tb.patch); \
	fi
	touch $@

eco2-sources: $(ECO2_SRC)/stamp

# Synthesis of the patched RTL, with release 2.0's script and settings. The
# equivalence check proves the ECO database against this netlist.
ECO2_SYNTH = $(ECO2_DIR)/synth
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))

$(ECO2_SYNTH)/mvr.v: SYNTH_DIR = $(ECO2_SYNTH)
$(ECO2_SYNTH)/mvr.v: RTL_FILES = $(ECO2_RTL_FILES)
$(ECO2_SYNTH)/mvr.v: $(ECO2_SRC)/stamp $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(SYNTH_SDC) $(SYNTH_GATED_GROUPS)
	rm -rf $(ECO2_SYNTH)
	mkdir -p $(ECO2_SYNTH) $(SYNTH_CACHE)
	$(SYNTHESIZE) > $(ECO2_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }
	cat $(ECO2_SYNTH)/cells_by_unit.txt

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH)/mvr.v

# The ECO on release 2.0's routed database
# The stage starts from the frozen flow's 6_final.odb and writes the ECO
# database, DEF, netlist, parasitics, chain list and GDS as the flow
# variant eco2.
ECO2_RESULTS = $(MVR_BUILD)/results/asap7/mvr/eco2
ECO2_REPORTS = $(MVR_BUILD)/reports/asap7/mvr/eco2
ECO2_ORFS = $(ORFS) FLOW_VARIANT=eco2
ECO2_SDC = constraints/mvr_func.sdc

.PHONY: eco2

$(MVR_HASH)/eco2.sha: $(MVR_RESULTS)/6_final.gds mvr-force
	$(call mvr_stamp,eco2,$(MVR_RESULTS)/6_final.def $(MVR_RESULTS)/scan_chains.txt eco/eco2.tcl $(ECO2_SDC) $(TOOLS_DIR)/tools.mk,$(MVR_CLK_PERIOD))

$(ECO2_RESULTS)/6_final.def: $(MVR_HASH)/eco2.sha
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	$(ECO2_ORFS) run RUN_SCRIPT=$(abspath eco/eco2.tcl) RUN_LOG_NAME_STEM=6_eco2 \
	  MVR_ECO_START=$(abspath $(MVR_RESULTS))/6_final.odb MVR_ECO_CHAINS=$(abspath $(MVR_RESULTS))/scan_chains.txt \
	  MVR_ECO_SDC=$(abspath $(ECO2_SDC))
	test -f $@
	grep -v '^  ' $(ECO2_REPORTS)/eco2.txt

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.def
	$(ECO2_ORFS) do-gds

eco2: $(ECO2_RESULTS)/6_final.gds

# Bench runs that the bench patch adds, with ~ for the space between
# plusargs; make designs writes them into the ECO's design descriptions.
ECO2_RUNS = +test=temporal~+seed=6 +test=control~+seed=7 +test=control_resets~+seed=8 +test=throughput_temporal_off

# Patched sources come from the stamp's recipe
$(ECO2_SRC)/rtl/%: $(ECO2_SRC)/stamp ;
$(ECO2_SRC)/tb/%: $(ECO2_SRC)/stamp ;

# Hand-off views and own checks of the ECO database
# The same rules as for release 2.0, given the ECO's database, chain list,
# patched sources, configurations and sign-off runs, with results in folders
# of their own. The checks' rows for signoff/pending carry the prefix eco2_.
ECO2_VARS = HANDOFF_VARIANT=eco2 MVR_VIEWS=$(abspath $(MVR_BUILD))/views_eco2 \
  SIM_RTL_FILES='$(ECO2_RTL_FILES)' TB_DIR=$(ECO2_SRC)/tb BENCH_DESIGN=$(DESIGN_ECO2) \
  SCAN_CHAINS=$(abspath $(ECO2_RESULTS))/scan_chains.txt CONFIG=$(CONFIG_ECO2) CONFIG_4K144=$(CONFIG_ECO2_4K144) \
  HANDOFF_RUN_4k120=$(BUILD)/signoff/eco2 HANDOFF_RUN_4k144=$(BUILD)/signoff/eco2_4k144 \
  POWER_SIGNOFF_RUN_4k120=$(BUILD)/signoff/eco2 POWER_SIGNOFF_RUN_4k144=$(BUILD)/signoff/eco2_4k144 \
  ACTIVITY_DIR=$(abspath $(MVR_BUILD))/activity_eco2 POWER_DIR=$(abspath $(MVR_BUILD))/power_eco2 \
  CHECKS_DIR=$(abspath $(BUILD))/checks/eco2 PENDING_PREFIX=eco2_

.PHONY: eco2-views eco2-checks
eco2-views: eco2 eco2-sources
	$(MAKE) --no-print-directory views $(ECO2_VARS)

eco2-checks: eco2 eco2-sources
	$(MAKE) --no-print-directory checks $(ECO2_VARS)

# One own check on the ECO database, such as make eco2-check-scan
eco2-check-%: eco2 eco2-sources
	$(MAKE) --no-print-directory check-$* $(ECO2_VARS)

# Picture of the ECO database with the ECO's cells as black dots
.PHONY: eco2-picture
eco2-picture: $(ECO2_RESULTS)/6_final.def
	python3 scripts/unit_map.py $< runs/017-eco2-cells.png --lef $(UNIT_MAP_LEFS) --dot 6 \
	  --mark eco2_ 'u_regs.control_reg' 'u_regs.held[93]' 'u_regs.in_use[93]'

# Setup against release 2.0's reference registers
# Sign-off counts the port budgets from the register whose clock arrival is
# nearest the mean, and registers with the same mean arrival differ by a few
# ps in their early and late arrivals. The ECO's new sinks move the mean by
# thousandths of a ps, which is enough to change that register and to move
# the slack of every port path by up to 4 ps with no path changed. This
# check times both databases with release 2.0's effective SDC of each rate,
# so with its reference registers, and allows the ECO the goal's 2 ps.
ECO2_REFERENCE_RATES = 4k144:full_4k144:eco2_4k144:701.4 4k120:full:eco2:841.7
ECO2_REFERENCE_DIR = $(CHECKS_DIR)/reference_slack
REFERENCE_COMPARE = python3 scripts/compare_wns.py --max-loss-ps 2

.PHONY: check-reference-slack check-reference-slack-selftest
check-reference-slack:
	@rm -rf $(ECO2_REFERENCE_DIR)
	@mkdir -p $(ECO2_REFERENCE_DIR)
	@status=0; $(foreach entry,$(ECO2_REFERENCE_RATES),$(call eco2_reference,$(subst :, ,$(entry)))) exit $$status

# $(call eco2_reference,rate before after period)
eco2_reference = $(foreach side,$(word 2,$(1)) $(word 3,$(1)),$(MAKE) --no-print-directory -s timing-report \
  TIMING_RUN=$(BUILD)/signoff/$(side) TIMING_DIR=$(ECO2_REFERENCE_DIR)/$(word 1,$(1))_$(side) MVR_CLK_PERIOD=$(word 4,$(1)) \
  TIMING_CONSTRAINTS=$(BUILD)/signoff/$(word 2,$(1))/timing/func/SS/effective.sdc TIMING_SDC_TIME_UNIT=ns TIMING_SLACK_MAX=200 \
  > $(ECO2_REFERENCE_DIR)/$(word 1,$(1))_$(side).log 2>&1 || status=1;) \
  $(REFERENCE_COMPARE) --label '$(word 1,$(1)) ' $(ECO2_REFERENCE_DIR)/$(word 1,$(1))_$(word 2,$(1))/endpoints.tsv \
  $(ECO2_REFERENCE_DIR)/$(word 1,$(1))_$(word 3,$(1))/endpoints.tsv || status=1;

# Registers nearest the mean arrival of clk in a sign-off run at SS, with
# their early and late arrivals and the one that sign-off took
MEAN_RUN ?= $(BUILD)/signoff/eco2_4k144
MEAN_COUNT ?= 10
MEAN_LOG = $(CHECKS_DIR)/mean_arrival_$(notdir $(MEAN_RUN)).log

.PHONY: mean-arrival
mean-arrival:
	@test -f $(MEAN_RUN)/layout/final.odb || { echo "no sign-off database in $(MEAN_RUN)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@env MEAN_LIBS='$(SCAN_ENABLE_LIBS)' MEAN_DB=$(MEAN_RUN)/layout/final.odb MEAN_SPEF=$(MEAN_RUN)/parasitics/SS.spef \
	  MEAN_SDC=constraints/mvr_func.sdc MEAN_COUNT=$(MEAN_COUNT) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/mean_arrival.tcl > $(MEAN_LOG) 2>&1 \
	  || { tail -5 $(MEAN_LOG); exit 1; }
	@sed -n '/^MEAN ARRIVAL/,$$p' $(MEAN_LOG)

# The cases lose 2.5 ps against their start, list no endpoint, and are no
# endpoint table at all.
check-reference-slack-selftest:
	@if $(REFERENCE_COMPARE) tests/cases/reference_slack_before.tsv tests/cases/reference_slack_after.tsv > /dev/null; then \
	  echo "reference slack check passed a loss of 2.5 ps"; exit 1; fi
	@if $(REFERENCE_COMPARE) tests/cases/reference_slack_before.tsv tests/cases/reference_slack_empty.tsv > /dev/null 2>&1; then \
	  echo "reference slack check passed a table without endpoints"; exit 1; fi
	@if $(REFERENCE_COMPARE) tests/cases/reference_slack_before.tsv tests/cases/views_ports.rst > /dev/null 2>&1; then \
	  echo "reference slack check passed a file that is no endpoint table"; exit 1; fi
	@echo "reference slack check fails on all three cases"
