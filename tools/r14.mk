# Tool commands of the release 1.4 flow

# Synthesis of its patched copy at the grade's clock, its layout stages in its own build folder
# with its assembled flow scripts, and the equivalence of a stage's netlist with its RTL. A file
# of its own, so that the stamps of releases 1.0 to 1.3 stay as they are.
RUN_R14_SYNTH = mkdir -p $(R14_DIR)/reports $(R14_DIR)/logs && cd $(R14_SRC) \
	&& RESULTS_DIR=$(R14_DIR) REPORTS_DIR=$(R14_DIR)/reports RTL_LIST=rtl/$(DESIGN_NAME).f SDC_FILE=$(R14_SDC) \
	gatesyn --run-record $(R14_DIR)/logs/1_synth.run.json $(CURDIR)/tools/synth.tcl > $(R14_DIR)/logs/1_synth.log 2>&1 \
	|| { tail -20 $(R14_DIR)/logs/1_synth.log; exit 1; }

run_r14_pnr = mkdir -p $(R14_DIR)/reports $(R14_DIR)/logs && RESULTS_DIR=$(R14_DIR) REPORTS_DIR=$(R14_DIR)/reports \
	LOG_DIR=$(R14_DIR)/logs FLOW_DIR=$(R14_FLOW) SDC_FILE=$(R14_SDC) \
	laypnr -threads $(THREADS) -no_splash -no_init -exit \
	-log $(R14_DIR)/logs/$(1).log $(R14_FLOW)/$(1).tcl > /dev/null 2>&1 \
	|| { tail -20 $(R14_DIR)/logs/$(1).log; exit 1; }

R14_EQ_DIR = $(shell readlink -f $(dir $(R14_BUILD)))/$(notdir $(R14_BUILD))/eqcheck_$(1)
run_r14_equivalence = rm -rf $(call R14_EQ_DIR,$(1)) && mkdir -p $(call R14_EQ_DIR,$(1))/in \
	&& cd $(R14_SRC) && gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
		--threads $(THREADS) -o $(call R14_EQ_DIR,$(1))/in/reference.v -f rtl/$(DESIGN_NAME).f > $(R14_DIR)/logs/eqcheck_$(1).log 2>&1 \
	&& perl -0pe 's/,\s*scan_out\);/);/; s/output \[11:0\] scan_out;/wire [11:0] scan_out;/' \
		$(R14_DIR)/$(1).v > $(call R14_EQ_DIR,$(1))/in/netlist.v \
	&& cp -r $(R14_DIR)/1_synth_stages $(call R14_EQ_DIR,$(1))/in/stages \
	&& printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: '$(DESIGN_NAME)'" \
		"verilog_design2_top: '$(DESIGN_NAME)'" \
		"liberty_files: [$(call quoted,$(EQ_LIBS))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['core_clk']" \
		"constants: {scan_en: 0}" \
		"ignored_cells: [$(call quoted,$(EQ_PHYSICAL))]" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 3600" \
		"report_json: 'report.json'" \
		> $(call R14_EQ_DIR,$(1))/job.yaml \
	&& cd $(call R14_EQ_DIR,$(1)) && eqcheck --config job.yaml >> $(R14_DIR)/logs/eqcheck_$(1).log 2>&1 \
	&& tail -1 $(R14_DIR)/logs/eqcheck_$(1).log \
	|| { tail -5 $(R14_DIR)/logs/eqcheck_$(1).log; exit 1; }
