# Tool commands of the release 1.2 flow

# Synthesis of its patched copy at its own clock, its layout stages in its own
# build folder with its assembled flow scripts, and the equivalence of a stage's netlist with
# its RTL, as for release 1.1. A file of its own, so that the released stages' stamps stay as they are.
RUN_GRADE_SYNTH = mkdir -p $(GRADE_DIR)/reports $(GRADE_DIR)/logs && cd $(GRADE_SRC) \
	&& RESULTS_DIR=$(GRADE_DIR) REPORTS_DIR=$(GRADE_DIR)/reports RTL_LIST=rtl/$(DESIGN_NAME).f SDC_FILE=$(GRADE_SDC) \
	gatesyn --run-record $(GRADE_DIR)/logs/1_synth.run.json $(CURDIR)/tools/synth.tcl > $(GRADE_DIR)/logs/1_synth.log 2>&1 \
	|| { tail -20 $(GRADE_DIR)/logs/1_synth.log; exit 1; }

run_grade_pnr = mkdir -p $(GRADE_DIR)/reports $(GRADE_DIR)/logs && RESULTS_DIR=$(GRADE_DIR) REPORTS_DIR=$(GRADE_DIR)/reports \
	LOG_DIR=$(GRADE_DIR)/logs FLOW_DIR=$(GRADE_FLOW) SDC_FILE=$(GRADE_SDC) \
	laypnr -threads $(THREADS) -no_splash -no_init -exit \
	-log $(GRADE_DIR)/logs/$(1).log $(GRADE_FLOW)/$(1).tcl > /dev/null 2>&1 \
	|| { tail -20 $(GRADE_DIR)/logs/$(1).log; exit 1; }

GRADE_EQ_DIR = $(shell readlink -f $(dir $(GRADE_BUILD)))/$(notdir $(GRADE_BUILD))/eqcheck_$(1)
run_grade_equivalence = rm -rf $(call GRADE_EQ_DIR,$(1)) && mkdir -p $(call GRADE_EQ_DIR,$(1))/in \
	&& cd $(GRADE_SRC) && gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
		--threads $(THREADS) -o $(call GRADE_EQ_DIR,$(1))/in/reference.v -f rtl/$(DESIGN_NAME).f > $(GRADE_DIR)/logs/eqcheck_$(1).log 2>&1 \
	&& perl -0pe 's/,\s*scan_out\);/);/; s/output \[11:0\] scan_out;/wire [11:0] scan_out;/' \
		$(GRADE_DIR)/$(1).v > $(call GRADE_EQ_DIR,$(1))/in/netlist.v \
	&& cp -r $(GRADE_DIR)/1_synth_stages $(call GRADE_EQ_DIR,$(1))/in/stages \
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
		> $(call GRADE_EQ_DIR,$(1))/job.yaml \
	&& cd $(call GRADE_EQ_DIR,$(1)) && eqcheck --config job.yaml >> $(GRADE_DIR)/logs/eqcheck_$(1).log 2>&1 \
	&& tail -1 $(GRADE_DIR)/logs/eqcheck_$(1).log \
	|| { tail -5 $(GRADE_DIR)/logs/eqcheck_$(1).log; exit 1; }
