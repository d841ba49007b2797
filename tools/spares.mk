# Tool commands of the release 1.3 flow

# Layout stages in its own build folder with its assembled flow scripts, and the equivalence of
# a stage's netlist with the grade's RTL, which release 1.3 shares (its own copy). A file of its own, so that
# the stamps of releases 1.0 to 1.2 stay as they are.
run_spare_pnr = mkdir -p $(SPARE_DIR)/reports $(SPARE_DIR)/logs && RESULTS_DIR=$(SPARE_DIR) REPORTS_DIR=$(SPARE_DIR)/reports \
	LOG_DIR=$(SPARE_DIR)/logs FLOW_DIR=$(SPARE_FLOW) SDC_FILE=$(SPARE_SDC) \
	laypnr -threads $(THREADS) -no_splash -no_init -exit \
	-log $(SPARE_DIR)/logs/$(1).log $(SPARE_FLOW)/$(1).tcl > /dev/null 2>&1 \
	|| { tail -20 $(SPARE_DIR)/logs/$(1).log; exit 1; }

SPARE_EQ_DIR = $(shell readlink -f $(dir $(SPARE_BUILD)))/$(notdir $(SPARE_BUILD))/eqcheck_$(1)
run_spare_equivalence = rm -rf $(call SPARE_EQ_DIR,$(1)) && mkdir -p $(call SPARE_EQ_DIR,$(1))/in \
	&& cd $(SPARE_SRC) && gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
		--threads $(THREADS) -o $(call SPARE_EQ_DIR,$(1))/in/reference.v -f rtl/$(DESIGN_NAME).f > $(SPARE_DIR)/logs/eqcheck_$(1).log 2>&1 \
	&& perl -0pe 's/,\s*scan_out\);/);/; s/output \[11:0\] scan_out;/wire [11:0] scan_out;/' \
		$(SPARE_DIR)/$(1).v > $(call SPARE_EQ_DIR,$(1))/in/netlist.v \
	&& cp -r $(SPARE_DIR)/1_synth_stages $(call SPARE_EQ_DIR,$(1))/in/stages \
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
		> $(call SPARE_EQ_DIR,$(1))/job.yaml \
	&& cd $(call SPARE_EQ_DIR,$(1)) && eqcheck --config job.yaml >> $(SPARE_DIR)/logs/eqcheck_$(1).log 2>&1 \
	&& tail -1 $(SPARE_DIR)/logs/eqcheck_$(1).log \
	|| { tail -5 $(SPARE_DIR)/logs/eqcheck_$(1).log; exit 1; }
