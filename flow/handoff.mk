# Hand-off SDC: each mode's constraints written again from a timing session
# of the views' netlist and SPEF, with every port budget's reference pin
# resolved, one file a rate, mode and corner (see scripts/handoff_sdc.tcl).
# Both rates have the same modes and constraint files.

HANDOFF_CONFIG ?= $(CONFIG)
HANDOFF_RATES = 4k120 4k144
HANDOFF_MODES := $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' $(HANDOFF_CONFIG))
handoff_mode_sdc = $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(next(mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2])))' $(HANDOFF_CONFIG) $(1))
HANDOFF_CORNERS = SS TT FF
HANDOFF_SDC_FILES = $(foreach rate,$(HANDOFF_RATES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(MVR_VIEWS)/mvr_$(rate)_$(mode)_$(corner).sdc)))
HANDOFF_NETLIST ?= $(MVR_VIEWS)/mvr.v
HANDOFF_SPEF ?= $(MVR_VIEWS)/mvr.spef
HANDOFF_LOGS = $(MVR_BUILD)/handoff

$(MVR_VIEWS)/mvr.v $(MVR_VIEWS)/mvr.spef: $(MVR_VIEWS)/mvr.gds ;

# Libraries of each corner: the kit's own
# The shift mode times scan_en rather than holding it at 1, so every clock
# gate passes the clock. Held at 1, the kit's clock gates would pass no
# rising edge through their conditioned falling arc and leave the gated
# registers unclocked, and the timing script stops on that.
# The kit has two SIMPLE RVT libraries at FF, and sign-off loads the older one.
handoff_libs = $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*)))) $(SRAM_LIBS)

# A stem is RATE_MODE_CORNER.
handoff_rate = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_mode = $(patsubst $(call handoff_rate,$(1))_%_$(call handoff_corner,$(1)),%,$(1))
handoff_env = MVR_CLK_PERIOD=$(call rate_period,$(call handoff_rate,$(1))) HANDOFF_MODE=$(call handoff_mode,$(1)) \
  HANDOFF_CORNER=$(call handoff_corner,$(1))

$(HANDOFF_SDC_FILES): $(MVR_VIEWS)/mvr_%.sdc: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) scripts/handoff_sdc.tcl $(HANDOFF_CONFIG) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc,$(mode)))
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@test -n '$(call handoff_mode_sdc,$(call handoff_mode,$*))' || { echo "no constraints for mode $(call handoff_mode,$*) in $(HANDOFF_CONFIG)"; exit 1; }
	rm -f $@
	env $(call handoff_env,$*) HANDOFF_LEFS='$(VIEW_LEFS)' \
	  HANDOFF_LIBS='$(call handoff_libs,$(call handoff_corner,$*))' HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_SDC='$(call handoff_mode_sdc,$(call handoff_mode,$*))' HANDOFF_OUT=$@ \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/sdc_$*.log; rm -f $@; exit 1; }
	test -s $@

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-selftest
handoff-sdc: $(HANDOFF_SDC_FILES)
	@test -n '$(HANDOFF_MODES)' || { echo "no modes in $(HANDOFF_CONFIG)"; exit 1; }

# Worst slacks from the views alone against those of a sign-off run of the
# same database at the same rate, within 2 ps at SS and FF in every mode
HANDOFF_RUN_4k120 ?= $(BUILD)/signoff/full
HANDOFF_RUN_4k144 ?= $(BUILD)/signoff/full_4k144
HANDOFF_CHECK_CORNERS ?= SS FF
handoff_timing_logs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(CHECKS_DIR)/handoff_$(1)_$(mode)_$(corner).log))
HANDOFF_TIMING_LOGS = $(foreach rate,$(HANDOFF_RATES),$(call handoff_timing_logs,$(rate)))

$(HANDOFF_TIMING_LOGS): $(CHECKS_DIR)/handoff_%.log: $(MVR_VIEWS)/mvr_%.sdc scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	env $(call handoff_env,$*) \
	  HANDOFF_LIBS='$(call handoff_libs,$(call handoff_corner,$*))' HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_SDC=$< sta -no_splash -exit scripts/handoff_timing.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

check-handoff-sdc: $(HANDOFF_TIMING_LOGS)
	@{ $(foreach rate,$(HANDOFF_RATES),echo "$(rate) against $(HANDOFF_RUN_$(rate))"; \
	  python3 scripts/check_handoff_sdc.py --report $(HANDOFF_RUN_$(rate))/report.json --modes $(HANDOFF_MODES) \
	    --corners $(HANDOFF_CHECK_CORNERS) --logs $(call handoff_timing_logs,$(rate));) } | tee $(CHECKS_DIR)/handoff_sdc.txt
	@test $$(grep -c '^HANDOFF SDC PASS' $(CHECKS_DIR)/handoff_sdc.txt) -eq $(words $(HANDOFF_RATES))

# The cases are the release figures against themselves, against a report
# whose FF hold slack of func is 3 ps lower, and with the FF hold slack of
# shift left out of the timing log.
HANDOFF_CASE = python3 scripts/check_handoff_sdc.py --modes func shift --corners SS FF

check-handoff-sdc-selftest:
	@mkdir -p $(CHECKS_DIR)
	@$(HANDOFF_CASE) --report tests/cases/handoff_report.json --logs tests/cases/handoff_timing.log \
	  > $(CHECKS_DIR)/handoff_good.log 2>&1 || { cat $(CHECKS_DIR)/handoff_good.log; echo "hand-off SDC check failed the good case"; exit 1; }
	@if $(HANDOFF_CASE) --report tests/cases/handoff_report_lowered.json --logs tests/cases/handoff_timing.log \
	  > $(CHECKS_DIR)/handoff_lowered.log 2>&1; then \
	  echo "hand-off SDC check passed a slack 3 ps away from sign-off"; exit 1; \
	else grep 'HANDOFF SDC FAIL' $(CHECKS_DIR)/handoff_lowered.log; fi
	@grep -v 'shift FF hold' tests/cases/handoff_timing.log > $(CHECKS_DIR)/handoff_missing_timing.log
	@if $(HANDOFF_CASE) --report tests/cases/handoff_report.json --logs $(CHECKS_DIR)/handoff_missing_timing.log \
	  > $(CHECKS_DIR)/handoff_missing.log 2>&1; then \
	  echo "hand-off SDC check passed a missing slack"; exit 1; \
	else grep 'HANDOFF SDC FAIL' $(CHECKS_DIR)/handoff_missing.log; fi
