# Equivalence job and the project's own simulations

CHECK_THREADS ?= 4

# Equivalence of a netlist with the RTL
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the job runs in the real folder with its inputs one level down.
# Scan is compared in functional mode: scan_en is held at 0 and scan_out,
# which the layout adds, leaves both designs.
# Every array read of the RTL stays in range, so the reference holds no x
# that the netlist could fill in, and an x stays a value of its own
# (golden_x: free). With reads past the end the job did not finish.
EQUIV_DIR ?= $(abspath $(realpath $(dir $(EQUIV_NETLIST))))/equiv
EQUIV_BUDGET_S ?= 1800

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	test -d $(SYNTH_DIR)/stages
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top mvr $(addprefix --lib ,$(ASAP7_SS_LIBS) $(SRAM_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	perl -0pe 's/\n\s*scan_out\s*,//; s/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s*\[16:0\]\s*scan_out\s*;/wire [16:0] scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'mvr'" \
	  "verilog_design2_top: 'mvr'" \
	  "liberty_files: [$(subst $(TOOLS_SPACE),$(TOOLS_COMMA)$(TOOLS_SPACE),$(strip $(ASAP7_SS_LIBS) $(SRAM_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(CHECK_THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: equiv.json" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && /usr/bin/time -f 'equivalence: %e s wall, %M kB' $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -5 equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: eqcheck ended with $$status, see $(EQUIV_DIR)/equiv.log"; exit 1; fi

# The placed netlist with two outputs exchanged must fail.
EQUIV_CASE_DIR = $(abspath $(realpath $(dir $(EQUIV_NETLIST))))/equiv_case

.PHONY: equiv-selftest
equiv-selftest: $(EQUIV_NETLIST)
	mkdir -p $(EQUIV_CASE_DIR)
	sed -f tests/cases/equiv_swap_outputs.sed $(EQUIV_NETLIST) > $(EQUIV_CASE_DIR)/swapped.v
	! cmp -s $(EQUIV_NETLIST) $(EQUIV_CASE_DIR)/swapped.v
	@if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_CASE_DIR)/swapped.v EQUIV_DIR=$(EQUIV_CASE_DIR)/equiv \
	  > $(EQUIV_CASE_DIR)/equiv.out 2>&1; then \
	  echo "equivalence job passed a netlist with two outputs exchanged"; exit 1; \
	else grep -E 'Verdict|eqcheck ended' $(EQUIV_CASE_DIR)/equiv.out | cut -c1-200; fi

# Sources of the simulations: release 2.0's RTL and bench, or the patched
# copies of an ECO (SIM_RTL_FILES, TB_DIR and BENCH_DESIGN, which the top
# Makefile sets before the flow's rules read them)

# Netlist simulation models
# The kit models RVT cells only; the LVT and SLVT cells of a netlist get
# wrappers around their RVT twins.
CELL_MODEL_DIR = $(ASAP7_DIR)/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v)
SRAM_MODELS = $(TB_DIR)/models/fakeram_256x64.v $(TB_DIR)/models/fakeram7_256x32.v
FOUR_STATE = $(POPPY) sim --threads $(CHECK_THREADS) --seed 1

# Four-state reset check on the RTL
# Every register starts unknown, so a control output that reset does not
# reach stays unknown.
RESET_CHECK_FILES = $(TB_DIR)/models/ICGx1_ASAP7_75t_R.v $(SRAM_MODELS) $(SIM_RTL_FILES) $(TB_DIR)/checks/reset_x_tb.sv

.PHONY: check-reset check-reset-selftest
check-reset:
	@mkdir -p $(CHECKS_DIR)
	$(FOUR_STATE) --top reset_x_tb $(RESET_CHECK_FILES) > $(CHECKS_DIR)/reset.log 2>&1; status=$$?; \
	  grep -v 'warning' $(CHECKS_DIR)/reset.log | tail -12; \
	  grep -q '^RESET CHECK PASS' $(CHECKS_DIR)/reset.log && [ $$status -eq 0 ]

# The same on the routed netlist, with the kit's cell models
RESET_NETLIST ?= $(FINAL_NETLIST)

.PHONY: check-reset-netlist
check-reset-netlist: $(RESET_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/cell_aliases.py --models $(CELL_MODEL_DIR) --output $(CHECKS_DIR)/reset_netlist_cells.v $(RESET_NETLIST)
	$(FOUR_STATE) -nospecify --top reset_x_tb $(CELL_MODELS) $(CHECKS_DIR)/reset_netlist_cells.v $(SRAM_MODELS) \
	  $(RESET_NETLIST) $(TB_DIR)/checks/reset_x_tb.sv > $(CHECKS_DIR)/reset_netlist.log 2>&1; status=$$?; \
	  grep -v 'warning' $(CHECKS_DIR)/reset_netlist.log | tail -12; \
	  grep -q '^RESET CHECK PASS' $(CHECKS_DIR)/reset_netlist.log && [ $$status -eq 0 ]

# A reset synchronizer that never asserts must leave the stream handshakes
# unknown.
check-reset-selftest:
	@mkdir -p $(CHECKS_DIR)
	@if $(FOUR_STATE) --top reset_x_tb $(subst rtl/mvr_reset_sync.sv,tests/cases/reset_sync_stuck.sv,$(RESET_CHECK_FILES)) \
	  > $(CHECKS_DIR)/reset_case.log 2>&1; then \
	  echo "reset check passed a design whose reset never asserts"; exit 1; \
	else grep -E 'unknown prev_tready|stream handshakes in reset' $(CHECKS_DIR)/reset_case.log | head -2; fi

# Scan shift check on a netlist with its chain list
# $(call scan_shift,netlist,chains,log)
scan_lengths = $$(awk '{count[$$1]++} END {for (chain in count) printf "+length%d=%d ", chain, count[chain]}' $(1))
define scan_shift
	python3 scripts/cell_aliases.py --models $(CELL_MODEL_DIR) --output $(basename $(3))_cells.v $(1)
	$(FOUR_STATE) -nospecify --top scan_shift_tb $(CELL_MODELS) $(basename $(3))_cells.v $(SRAM_MODELS) $(1) \
	  $(TB_DIR)/checks/scan_shift_tb.sv $(call scan_lengths,$(2)) > $(3) 2>&1
endef

SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(MVR_RESULTS)/scan_chains.txt

.PHONY: check-scan check-scan-selftest
check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(CHECKS_DIR)
	test -s $(SCAN_CHAINS)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),$(CHECKS_DIR)/scan.log) || true
	@grep -E '^(chain|scan_shift_tb|SCAN|ERROR)' $(CHECKS_DIR)/scan.log | tail -22
	@grep -q '^SCAN CHECK PASS' $(CHECKS_DIR)/scan.log

# Chain 5 of the case has a broken link. Its chain list is the 17 chains
# of three stages that the case declares.
check-scan-selftest:
	@mkdir -p $(CHECKS_DIR)
	for chain in $$(seq 0 16); do for stage in 0 1 2; do echo "$$chain g_chain[$$chain].u_stage$$stage"; done; done \
	  > $(CHECKS_DIR)/scan_case_chains.txt
	$(call scan_shift,tests/cases/scan_chain_broken.v,$(CHECKS_DIR)/scan_case_chains.txt,$(CHECKS_DIR)/scan_case.log) || true
	@grep -q 'SCAN CHECK FAIL' $(CHECKS_DIR)/scan_case.log || { echo "scan check passed a broken chain"; exit 1; }
	@grep '^chain 5:' $(CHECKS_DIR)/scan_case.log
	@! grep -E '^chain ([0-46-9]|1[0-6]): .*wrong' $(CHECKS_DIR)/scan_case.log

# Bench runs on the RTL from random start states
# Every register and memory word of the block starts at a value drawn from
# the seed, so a control register that reset misses shows at the ports. The
# block's assertions are left out, because before the first reset they judge
# that random state. A run passes when the simulator exits 0 and the last
# line that the run prints is BENCH PASS. The simulator's own messages go
# to a file of their own, since it adds warnings after the run's end.
RANDOM_START_SEEDS ?= 1 2 3
RANDOM_START_DIR = $(CHECKS_DIR)/random_start
BENCH_SOURCES = $(TB_DIR)/models/ICGx1_ASAP7_75t_R.v $(SRAM_MODELS) $(SIM_RTL_FILES) $(TB_DIR)/mvr_model.sv $(TB_DIR)/mvr_tb.sv
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))'

# $(call random_start,sources,seeds,folder): every bench run from each seed
define random_start
	@mkdir -p $(3)
	@$(BENCH_RUNS) > $(3)/runs.txt
	@test -s $(3)/runs.txt
	@runs=0; failed=0; \
	for seed in $(2); do \
	  while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr ' =+' '_-_'); log=$(3)/seed$${seed}$${name}.log; runs=$$((runs + 1)); \
	    $(POPPY) sim --threads $(CHECK_THREADS) --seed $$seed --two-state=random:$$seed --two-state-module mvr \
	      --two-state-no-assert --top mvr_tb $(1) $$plusargs > $$log 2> $$log.messages; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "pass seed $$seed $$plusargs"; \
	    else \
	      failed=$$((failed + 1)); \
	      echo "FAIL seed $$seed $$plusargs (exit $$status): $$(grep -h -m 1 -E 'BENCH FAIL|ERROR|FATAL' $$log $$log.messages || tail -n 1 $$log)"; \
	    fi; \
	  done < $(3)/runs.txt; \
	done; \
	if [ $$failed -eq 0 ]; then echo "RANDOM START CHECK PASS: $$runs runs"; \
	else echo "RANDOM START CHECK FAIL: $$failed of $$runs runs"; exit 1; fi
endef

.PHONY: check-random-start check-random-start-selftest
check-random-start:
	$(call random_start,$(BENCH_SOURCES),$(RANDOM_START_SEEDS),$(RANDOM_START_DIR))

# The case drops the rst_n clear of the frame counter, which the zero start
# of the sign-off bench cannot see.
RANDOM_START_CASE_DIR = $(CHECKS_DIR)/random_start_case

check-random-start-selftest:
	@mkdir -p $(RANDOM_START_CASE_DIR)
	@sed -f tests/cases/random_start_frames.sed rtl/mvr_apb_regs.sv > $(RANDOM_START_CASE_DIR)/mvr_apb_regs.sv
	@! cmp -s rtl/mvr_apb_regs.sv $(RANDOM_START_CASE_DIR)/mvr_apb_regs.sv
	@if $(MAKE) --no-print-directory check-random-start RANDOM_START_SEEDS=1 RANDOM_START_DIR=$(RANDOM_START_CASE_DIR) \
	  SIM_RTL_FILES='$(subst rtl/mvr_apb_regs.sv,$(RANDOM_START_CASE_DIR)/mvr_apb_regs.sv,$(RTL_FILES))' TB_DIR=tb BENCH_DESIGN=design.json \
	  > $(RANDOM_START_CASE_DIR)/check.out 2>&1; then \
	  echo "random-start check passed a block whose frame counter misses rst_n"; exit 1; \
	else grep -E '^FAIL seed 1 \+test=workload|RANDOM START CHECK FAIL' $(RANDOM_START_CASE_DIR)/check.out; fi

# Port dump and switching activity of a testbench run
# The RTL run dumps the block's ports and counts the SRAM accesses from the
# release of rst_n. The netlist run writes the activity of its nets over the
# same window: the simulator leaves the kit's cells out of its SAIF, and
# scripts/saif_cells.py puts each net's activity on the pins it connects.
# $(call port_dump,plusargs,vcd,log)
PORT_DUMP_FILES = $(TB_DIR)/models/ICGx1_ASAP7_75t_R.v $(SRAM_MODELS) $(SIM_RTL_FILES) $(TB_DIR)/mvr_model.sv $(TB_DIR)/mvr_tb.sv \
  $(TB_DIR)/checks/port_dump_tb.sv
define port_dump
	$(FOUR_STATE) --top port_dump_tb $(PORT_DUMP_FILES) $(1) +vcd=$(2) > $(3) 2>&1
endef

# $(call netlist_activity,netlist,plusargs,window start in ps,SAIF,log)
define netlist_activity
	python3 scripts/cell_aliases.py --models $(CELL_MODEL_DIR) --output $(basename $(5))_cells.v $(1)
	$(FOUR_STATE) -nospecify --top mvr_tb $(CELL_MODELS) $(basename $(5))_cells.v $(SRAM_MODELS) $(1) \
	  $(TB_DIR)/mvr_model.sv $(TB_DIR)/mvr_tb.sv $(2) --activity $(basename $(4))_nets.saif --activity-scope mvr_tb.dut \
	  --activity-from $(3) > $(5) 2>&1
endef
