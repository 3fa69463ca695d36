# Power by group and unit, register hold duty and the workload power check
#
# The report takes a routed netlist (FINAL_NETLIST), its parasitics
# (POWER_SPEF) and the cells' SAIF of the workload and virus runs, which by
# default come from the activity rules in flow.mk. Another database is
# reported by giving these on the command line, with POWER_DIR for the
# results, and then no flow stage runs.

POWER_DIR ?= $(MVR_BUILD)/power
POWER_SPEF ?= $(MVR_VIEWS)/mvr.spef
POWER_LIBS = $(ASAP7_SS_LIBS) $(SRAM_LIBS)

# Both rates, each with the activity of bench runs clocked at that rate, and
# the sign-off run and configuration of its figures
POWER_RATES = 4k120 4k144
POWER_WORKLOAD_SAIF_4k120 ?= $(ACTIVITY_DIR)/workload.saif
POWER_VIRUS_SAIF_4k120 ?= $(ACTIVITY_DIR)/virus.saif
POWER_WORKLOAD_SAIF_4k144 ?= $(ACTIVITY_DIR)/workload_4k144.saif
POWER_VIRUS_SAIF_4k144 ?= $(ACTIVITY_DIR)/virus_4k144.saif
POWER_SIGNOFF_RUN_4k120 ?= $(BUILD)/signoff/full
POWER_SIGNOFF_RUN_4k144 ?= $(BUILD)/signoff/full_4k144
POWER_SIGNOFF_CONFIG_4k120 ?= $(CONFIG)
POWER_SIGNOFF_CONFIG_4k144 ?= $(CONFIG_4K144)

# Power of every cell, with the clock gate of each register
POWER_TABLE_RUN = env POWER_LIBS='$(POWER_LIBS)' POWER_NETLIST=$(FINAL_NETLIST) POWER_SDC=constraints/mvr_func.sdc \
  POWER_SPEF=$(POWER_SPEF) POWER_SCOPE=mvr_tb/dut sta -no_splash -exit scripts/power_table.tcl

# $(call power_table,SAIF,table,rate)
define power_table
	mkdir -p $(POWER_DIR)
	MVR_CLK_PERIOD=$(call rate_period,$(3)) POWER_SAIF=$(1) POWER_TABLE=$(2).new $(POWER_TABLE_RUN) > $(basename $(2)).log 2>&1 \
	  || { tail -20 $(basename $(2)).log; exit 1; }
	grep -q '^POWER TABLE WRITTEN' $(basename $(2)).log
	mv $(2).new $(2)
endef

# $(call power_rate_rules,rate)
define power_rate_rules
$(POWER_DIR)/workload_cells_$(1).tsv: $(POWER_WORKLOAD_SAIF_$(1)) $(FINAL_NETLIST) $(POWER_SPEF) scripts/power_table.tcl
	$$(call power_table,$(POWER_WORKLOAD_SAIF_$(1)),$$@,$(1))

$(POWER_DIR)/virus_cells_$(1).tsv: $(POWER_VIRUS_SAIF_$(1)) $(FINAL_NETLIST) $(POWER_SPEF) scripts/power_table.tcl
	$$(call power_table,$(POWER_VIRUS_SAIF_$(1)),$$@,$(1))

# Groups and units of both runs at this rate, and the virus against this
# rate's sign-off figures
$(POWER_DIR)/power_report_$(1).txt: $(POWER_DIR)/workload_cells_$(1).tsv $(POWER_DIR)/virus_cells_$(1).tsv scripts/power_report.py
	python3 scripts/power_report.py --workload $(POWER_DIR)/workload_cells_$(1).tsv --workload-saif $(POWER_WORKLOAD_SAIF_$(1)) \
	  --virus $(POWER_DIR)/virus_cells_$(1).tsv --virus-saif $(POWER_VIRUS_SAIF_$(1)) --netlist $(FINAL_NETLIST) --spef $(POWER_SPEF) \
	  --signoff $(POWER_SIGNOFF_RUN_$(1))/report.json --signoff-config $(POWER_SIGNOFF_CONFIG_$(1)) > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach rate,$(POWER_RATES),$(eval $(call power_rate_rules,$(rate))))

# Energy of a clock gate against a holding flop, and the width at which a
# gate pays, at the slow corner with a 30 ps clock slew
$(POWER_DIR)/gate_energy.txt: scripts/gate_energy.tcl
	mkdir -p $(POWER_DIR)
	env ENERGY_LIBS='$(ASAP7_SS_LIBS)' ENERGY_DIR=$(POWER_DIR) ENERGY_PERIOD=$(call rate_period,4k120) ENERGY_SLEW=30 \
	  sta -no_splash -exit scripts/gate_energy.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -A20 '^Energy a cycle' $@.log > $@

# Hold duty of every register group at the workload, with the virus beside it
HOLD_DUTY = python3 scripts/hold_duty.py --workload $(POWER_DIR)/workload_cells_4k120.tsv --workload-saif $(POWER_WORKLOAD_SAIF_4k120) \
  --virus $(POWER_DIR)/virus_cells_4k120.tsv --virus-saif $(POWER_VIRUS_SAIF_4k120)

$(POWER_DIR)/hold_duty.txt: $(POWER_DIR)/workload_cells_4k120.tsv $(POWER_DIR)/virus_cells_4k120.tsv scripts/hold_duty.py
	$(HOLD_DUTY) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

.PHONY: power-report gate-list check-power-workload check-power-workload-selftest
power-report: $(foreach rate,$(POWER_RATES),$(POWER_DIR)/power_report_$(rate).txt) $(POWER_DIR)/hold_duty.txt $(POWER_DIR)/gate_energy.txt
	@echo "reports in $(POWER_DIR): $(foreach rate,$(POWER_RATES),power_report_$(rate).txt) hold_duty.txt gate_energy.txt"

# Register groups that synthesis gates: those with a load enable that hold
# in at least half the workload's cycles and are at least 8 bits wide. In
# energy a gate pays from about 3 bits (gate_energy.txt), but the groups of
# 3 to 7 bits together would save about 0.1 mW for some 20 more gated
# branches of the clock tree.
GATE_MIN_HOLD = 50
GATE_MIN_WIDTH = 8

# Release 1.1's RTL gave the access registers at the macros and the stages
# of the window read path no load enable, though they hold in most cycles.
# Release 1.2's RTL loads them only on an access or behind a read.
GATE_NEW_ENABLES = $(foreach window,prev next,u_win_$(window).read_q u_win_$(window).out_top u_win_$(window).out_bot \
  u_win_$(window).out_tag u_win_$(window).tag_q u_win_$(window).align_q \
  $(foreach bank,0 1 2 3,u_win_$(window).g_bank[$(bank)].u_bank.wdata_q u_win_$(window).g_bank[$(bank)].u_bank.addr_q)) \
  $(foreach memory,u_above u_field0 u_field1 u_field2,u_cand.$(memory).wdata_q u_cand.$(memory).addr_q)

# The list comes from release 1.1's database, whose registers are clocked
# whenever their unit is: on a gated netlist the report shows the gates at
# work instead. Give POWER_DIR and the SAIFs of that database's report.
gate-list:
	test -f $(POWER_DIR)/workload_cells_4k120.tsv -a -f $(POWER_DIR)/virus_cells_4k120.tsv || \
	  { echo "gate-list: no power tables of release 1.1's database in POWER_DIR=$(POWER_DIR)"; exit 1; }
	grep -q 'ICGx1_ASAP7_75t_R .*clockgate' $(FINAL_NETLIST) 2>/dev/null && \
	  { echo "gate-list: $(FINAL_NETLIST) already has the register-group gates"; exit 1; } || true
	$(HOLD_DUTY) --gate-list flow/gated_registers.txt --min-hold $(GATE_MIN_HOLD) --min-width $(GATE_MIN_WIDTH) \
	  --enabled $(GATE_NEW_ENABLES) > /dev/null

# Cells' power at the workload may rise at most 10% above release 1.2's for
# the faster grade. Release 1.2's figure is this report's on its database
# (run 27): the routed netlist, the views' parasitics and the SAIF of the
# netlist run of +test=workload, at 1.188 GHz.
POWER_RELEASE_MW = 14.815
POWER_CHANGE_PCT = 10
POWER_CHECK = python3 scripts/check_power.py --release-mw $(POWER_RELEASE_MW) --release "release 1.2" --change-pct $(POWER_CHANGE_PCT)

check-power-workload: $(POWER_DIR)/power_report_4k120.txt
	$(POWER_CHECK) $<

# The cases are release 1.1's report, 35% above release 1.2's figure, and a
# report without its workload section.
check-power-workload-selftest:
	@mkdir -p $(CHECKS_DIR)
	@if $(POWER_CHECK) tests/cases/power_report_release.txt > $(CHECKS_DIR)/power_release_case.log 2>&1; then \
	  echo "power check passed release 1.1's figure"; exit 1; \
	else grep 'POWER CHECK FAIL: cells 20.050 mW' $(CHECKS_DIR)/power_release_case.log; fi
	@if $(POWER_CHECK) tests/cases/power_report_no_workload.txt > $(CHECKS_DIR)/power_missing_case.log 2>&1; then \
	  echo "power check passed a report without its workload section"; exit 1; \
	else grep 'POWER CHECK FAIL: .* could not be read' $(CHECKS_DIR)/power_missing_case.log; fi
