# ECO 3 on release 2.0: status events kept through presetn
#
# rtl/ and tb/ stay as release 2.0 has them. The ECO's sources are copies
# with the patches of this folder applied, and its layout starts from release
# 2.0's routed database.

ECO3_DIR = $(abspath $(BUILD))/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_PATCHES = eco/eco3_rtl.patch $(wildcard eco/eco3_tb.patch)

.PHONY: eco3-sources

# Patched copies of rtl/ and tb/
# A patch that does not apply stops the build, and so does a bench patch that
# takes a line away, since the locked bench's runs must stay as they are.
$(ECO3_SRC)/stamp: $(ECO3_PATCHES) $(wildcard rtl/*.sv) $(shell find tb -type f)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb $(ECO3_SRC)/
	cd $(ECO3_SRC) && patch -p1 --forward --batch --no-backup-if-mismatch < $(abspath eco/eco3_rtl.patch)
	if [ -f eco/eco3_tb.patch ]; then \
	  ! grep -E '^-[^-]|^-$$' eco/eco3_tb.patch || { echo "eco/eco3_tb.patch removes lines of the locked bench"; exit 1; }; \
	  cd $(ECO3_SRC) && patch -p1 --forward --batch --no-backup-if-mismatch < $(abspath eco/eco3_tb.patch); \
	fi
	touch $@

eco3-sources: $(ECO3_SRC)/stamp

# Synthesis of the patched RTL, with release 2.0's script and settings. The
# equivalence check proves the ECO database against this netlist.
ECO3_SYNTH = $(ECO3_DIR)/synth
ECO3_RTL_FILES := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL_FILES))

$(ECO3_SYNTH)/mvr.v: SYNTH_DIR = $(ECO3_SYNTH)
$(ECO3_SYNTH)/mvr.v: RTL_FILES = $(ECO3_RTL_FILES)
$(ECO3_SYNTH)/mvr.v: $(ECO3_SRC)/stamp $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(SYNTH_SDC) $(SYNTH_GATED_GROUPS)
	rm -rf $(ECO3_SYNTH)
	mkdir -p $(ECO3_SYNTH) $(SYNTH_CACHE)
	$(SYNTHESIZE) > $(ECO3_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO3_SYNTH)/synth.log; exit 1; }
	cat $(ECO3_SYNTH)/cells_by_unit.txt

.PHONY: eco3-synth
eco3-synth: $(ECO3_SYNTH)/mvr.v

# The ECO on release 2.0's routed database
# The stage starts from the frozen flow's 6_final.odb and writes the ECO
# database, DEF, netlist, parasitics, chain list and GDS as the flow
# variant eco3.
ECO3_RESULTS = $(MVR_BUILD)/results/asap7/mvr/eco3
ECO3_REPORTS = $(MVR_BUILD)/reports/asap7/mvr/eco3
ECO3_ORFS = $(ORFS) FLOW_VARIANT=eco3
ECO3_SDC = constraints/mvr_func.sdc

.PHONY: eco3

$(MVR_HASH)/eco3.sha: $(MVR_RESULTS)/6_final.gds mvr-force
	$(call mvr_stamp,eco3,$(MVR_RESULTS)/6_final.def $(MVR_RESULTS)/scan_chains.txt eco/eco3.tcl $(ECO3_SDC) $(TOOLS_DIR)/tools.mk,$(MVR_CLK_PERIOD))

$(ECO3_RESULTS)/6_final.def: $(MVR_HASH)/eco3.sha
	rm -rf $(ECO3_RESULTS) $(ECO3_REPORTS)
	mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS)
	$(ECO3_ORFS) run RUN_SCRIPT=$(abspath eco/eco3.tcl) RUN_LOG_NAME_STEM=6_eco3 \
	  MVR_ECO_START=$(abspath $(MVR_RESULTS))/6_final.odb MVR_ECO_CHAINS=$(abspath $(MVR_RESULTS))/scan_chains.txt \
	  MVR_ECO_SDC=$(abspath $(ECO3_SDC))
	test -f $@
	grep -v '^  ' $(ECO3_REPORTS)/eco3.txt

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_final.def
	$(ECO3_ORFS) do-gds

eco3: $(ECO3_RESULTS)/6_final.gds

# Bench runs that the bench patch adds, with ~ for the space between
# plusargs; make designs writes them into the ECO's design descriptions.
ECO3_RUNS = +test=presetn_events~+seed=9 +test=presetn_frame_end~+seed=10 +test=presetn_reads~+seed=11

# Patched sources come from the stamp's recipe
$(ECO3_SRC)/rtl/%: $(ECO3_SRC)/stamp ;
$(ECO3_SRC)/tb/%: $(ECO3_SRC)/stamp ;

# Hand-off views and own checks of the ECO database
# The same rules as for release 2.0, given the ECO's database, chain list,
# patched sources, configurations and sign-off runs, with results in folders
# of their own. The checks' rows for signoff/pending carry the prefix eco3_.
ECO3_VARS = HANDOFF_VARIANT=eco3 MVR_VIEWS=$(abspath $(MVR_BUILD))/views_eco3 \
  SIM_RTL_FILES='$(ECO3_RTL_FILES)' TB_DIR=$(ECO3_SRC)/tb BENCH_DESIGN=$(DESIGN_ECO3) \
  SCAN_CHAINS=$(abspath $(ECO3_RESULTS))/scan_chains.txt CONFIG=$(CONFIG_ECO3) CONFIG_4K144=$(CONFIG_ECO3_4K144) \
  HANDOFF_RUN_4k120=$(BUILD)/signoff/eco3 HANDOFF_RUN_4k144=$(BUILD)/signoff/eco3_4k144 \
  POWER_SIGNOFF_RUN_4k120=$(BUILD)/signoff/eco3 POWER_SIGNOFF_RUN_4k144=$(BUILD)/signoff/eco3_4k144 \
  ACTIVITY_DIR=$(abspath $(MVR_BUILD))/activity_eco3 POWER_DIR=$(abspath $(MVR_BUILD))/power_eco3 \
  CHECKS_DIR=$(abspath $(BUILD))/checks/eco3 PENDING_PREFIX=eco3_

.PHONY: eco3-views eco3-checks
eco3-views: eco3 eco3-sources
	$(MAKE) --no-print-directory views $(ECO3_VARS)

eco3-checks: eco3 eco3-sources
	$(MAKE) --no-print-directory checks $(ECO3_VARS)

# One own check on the ECO database, such as make eco3-check-scan
eco3-check-%: eco3 eco3-sources
	$(MAKE) --no-print-directory check-$* $(ECO3_VARS)

# Picture of the ECO database with the ECO's cells as black dots
.PHONY: eco3-picture
eco3-picture: $(ECO3_RESULTS)/6_final.def
	python3 scripts/unit_map.py $< runs/019-eco3-cells.png --lef $(UNIT_MAP_LEFS) --dot 6 \
	  --mark eco3_ 'u_regs.status_live'

# Setup against release 2.0's reference registers
# Sign-off counts the port budgets from the register whose clock arrival is
# nearest the mean, and registers with the same mean arrival differ by a few
# ps in their early and late arrivals. A new sink or new wires beside the
# tree move the mean by thousandths of a ps, which can be enough to change
# that register and to move the slack of every port path by up to 4 ps with
# no path changed. This
# check times both databases with release 2.0's effective SDC of each rate,
# so with its reference registers, and allows the ECO the goal's 2 ps.
ECO3_REFERENCE_RATES = 4k144:full_4k144:eco3_4k144:701.4 4k120:full:eco3:841.7
ECO3_REFERENCE_DIR = $(CHECKS_DIR)/reference_slack
REFERENCE_COMPARE = python3 scripts/compare_wns.py --max-loss-ps 2

.PHONY: check-reference-slack check-reference-slack-selftest
check-reference-slack:
	@rm -rf $(ECO3_REFERENCE_DIR)
	@mkdir -p $(ECO3_REFERENCE_DIR)
	@status=0; $(foreach entry,$(ECO3_REFERENCE_RATES),$(call eco3_reference,$(subst :, ,$(entry)))) exit $$status

# $(call eco3_reference,rate before after period)
eco3_reference = $(foreach side,$(word 2,$(1)) $(word 3,$(1)),$(MAKE) --no-print-directory -s timing-report \
  TIMING_RUN=$(BUILD)/signoff/$(side) TIMING_DIR=$(ECO3_REFERENCE_DIR)/$(word 1,$(1))_$(side) MVR_CLK_PERIOD=$(word 4,$(1)) \
  TIMING_CONSTRAINTS=$(BUILD)/signoff/$(word 2,$(1))/timing/func/SS/effective.sdc TIMING_SDC_TIME_UNIT=ns TIMING_SLACK_MAX=200 \
  > $(ECO3_REFERENCE_DIR)/$(word 1,$(1))_$(side).log 2>&1 || status=1;) \
  $(REFERENCE_COMPARE) --label '$(word 1,$(1)) ' $(ECO3_REFERENCE_DIR)/$(word 1,$(1))_$(word 2,$(1))/endpoints.tsv \
  $(ECO3_REFERENCE_DIR)/$(word 1,$(1))_$(word 3,$(1))/endpoints.tsv || status=1;

# Registers nearest the mean arrival of clk in a sign-off run at SS, with
# their early and late arrivals and the one that sign-off took
MEAN_RUN ?= $(BUILD)/signoff/eco3_4k144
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
