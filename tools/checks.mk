# Equivalence and netlist simulation jobs

# Equivalence of the last netlist of the CI flow with the RTL
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the job runs in the real folder with its inputs one level down.
# Scan is compared in functional mode: scan_en is held at 0 and scan_out,
# which the layout adds, leaves both designs.
EQUIV_DIR = $(abspath $(realpath $(dir $(EQUIV_NETLIST))))/equiv
EQUIV_BUDGET_S ?= 1800

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	test -d $(SYNTH_DIR)/stages
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top mvr $(addprefix --lib ,$(ASAP7_SS_LIBS) $(SRAM_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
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
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: equiv.json" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -5 equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: eqcheck ended with $$status, see $(EQUIV_DIR)/equiv.log"; exit 1; fi

