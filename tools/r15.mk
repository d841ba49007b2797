# Tool commands of the release 1.5 flow

# Synthesis of its patched copy at the grade's clock, its layout stages in its own build folder
# with its assembled flow scripts, and the equivalence of a stage's netlist with its RTL. A file
# of its own, so that the stamps of releases 1.0 to 1.4 stay as they are. R15_SYNTH_EFFORT gives
# synthesis an effort. Release 1.7 is synthesized at high effort: at the default one the commit
# paths of its set logic missed the clock by 116 to 155 ps by synthesis's estimate, which then
# relaxed the whole clock (FLOW-042) and left the MAC arrays failing after the clock tree (run
# r17-a); at high effort they miss by 78 ps, as release 1.6's did at the default. R15_SYNTH_EFFORT=
# (empty) gives the default effort, with which release 1.6 (run r16-j, commit 8880624) and
# release 1.5 (run r15-i) were built.
R15_SYNTH_EFFORT ?= high
RUN_R15_SYNTH = mkdir -p $(R15_DIR)/reports $(R15_DIR)/logs && cd $(R15_SRC) \
	&& RESULTS_DIR=$(R15_DIR) REPORTS_DIR=$(R15_DIR)/reports RTL_LIST=rtl/$(DESIGN_NAME).f SDC_FILE=$(R15_SDC) \
	SYNTH_EFFORT=$(R15_SYNTH_EFFORT) \
	gatesyn --run-record $(R15_DIR)/logs/1_synth.run.json $(CURDIR)/tools/synth.tcl > $(R15_DIR)/logs/1_synth.log 2>&1 \
	|| { tail -20 $(R15_DIR)/logs/1_synth.log; exit 1; }

run_r15_pnr = mkdir -p $(R15_DIR)/reports $(R15_DIR)/logs && RESULTS_DIR=$(R15_DIR) REPORTS_DIR=$(R15_DIR)/reports \
	LOG_DIR=$(R15_DIR)/logs FLOW_DIR=$(R15_FLOW) SDC_FILE=$(R15_SDC) \
	laypnr -threads $(THREADS) -no_splash -no_init -exit \
	-log $(R15_DIR)/logs/$(1).log $(R15_FLOW)/$(1).tcl > /dev/null 2>&1 \
	|| { tail -20 $(R15_DIR)/logs/$(1).log; exit 1; }

R15_EQ_DIR = $(shell readlink -f $(dir $(R15_BUILD)))/$(notdir $(R15_BUILD))/eqcheck_$(1)
run_r15_equivalence = rm -rf $(call R15_EQ_DIR,$(1)) && mkdir -p $(call R15_EQ_DIR,$(1))/in \
	&& cd $(R15_SRC) && gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
		--threads $(THREADS) -o $(call R15_EQ_DIR,$(1))/in/reference.v -f rtl/$(DESIGN_NAME).f > $(R15_DIR)/logs/eqcheck_$(1).log 2>&1 \
	&& perl -0pe 's/,\s*scan_out\);/);/; s/output \[11:0\] scan_out;/wire [11:0] scan_out;/' \
		$(R15_DIR)/$(1).v > $(call R15_EQ_DIR,$(1))/in/netlist.v \
	&& cp -r $(R15_DIR)/1_synth_stages $(call R15_EQ_DIR,$(1))/in/stages \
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
		> $(call R15_EQ_DIR,$(1))/job.yaml \
	&& cd $(call R15_EQ_DIR,$(1)) && eqcheck --config job.yaml >> $(R15_DIR)/logs/eqcheck_$(1).log 2>&1 \
	&& tail -1 $(R15_DIR)/logs/eqcheck_$(1).log \
	|| { tail -5 $(R15_DIR)/logs/eqcheck_$(1).log; exit 1; }
