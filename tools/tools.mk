# Tool commands of the flow

# Versions, recorded in each stage's stamp
SYNTH_VERSION = gatesyn --version
PNR_VERSION = laypnr --version

# Synthesis
RUN_SYNTH = gatesyn --run-record $(LOG_DIR)/1_synth.run.json \
	tools/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 \
	|| { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }

# Layout stage: $(call run_pnr,STAGE)
run_pnr = laypnr -threads $(THREADS) -no_splash -no_init -exit \
	-log $(LOG_DIR)/$(1).log $(FLOW_DIR)/$(1).tcl > /dev/null 2>&1 \
	|| { tail -20 $(LOG_DIR)/$(1).log; exit 1; }

# Hand-off view session: $(call run_views,STEP,MODE,CORNER) with STEP physical, constraints or
# model, MODE func or shift, and CORNER slow or fast where the step needs them
run_views = VIEWS_STEP=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) \
	laypnr -threads $(THREADS) -no_splash -no_init -exit \
	-log $(LOG_DIR)/views_$(subst $(eval) ,_,$(strip $(1) $(2) $(3))).log $(FLOW_DIR)/views.tcl > /dev/null 2>&1 \
	|| { tail -20 $(LOG_DIR)/views_$(subst $(eval) ,_,$(strip $(1) $(2) $(3))).log; exit 1; }

# Equivalence of a stage's netlist with the RTL: $(call run_equivalence,STAGE). eqcheck refuses a
# path through the build link and inputs in its own folder, so it runs in the link's real
# folder with the inputs one folder below. scan_en is held at 0, and scan_out is taken off
# both designs, since the chains exist only in the netlist.
EQ_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
EQ_PHYSICAL = TAPCELL_ASAP7_75t_R $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
comma := ,
quoted = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))
EQ_DIR = $(shell readlink -f build)/$(DESIGN_NAME)/eqcheck_$(EQ_STAGE)
run_equivalence = rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in \
	&& gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
		--threads $(THREADS) -o $(EQ_DIR)/in/reference.v -f $(RTL_LIST) > $(LOG_DIR)/eqcheck_$(1).log 2>&1 \
	&& perl -0pe 's/,\s*scan_out\);/);/; s/output \[11:0\] scan_out;/wire [11:0] scan_out;/' \
		$(RESULTS_DIR)/$(1).v > $(EQ_DIR)/in/netlist.v \
	&& cp -r $(RESULTS_DIR)/1_synth_stages $(EQ_DIR)/in/stages \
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
		> $(EQ_DIR)/job.yaml \
	&& cd $(EQ_DIR) && eqcheck --config job.yaml >> $(LOG_DIR)/eqcheck_$(1).log 2>&1 \
	&& tail -1 $(LOG_DIR)/eqcheck_$(1).log \
	|| { tail -5 $(LOG_DIR)/eqcheck_$(1).log; exit 1; }

# Hooks that the stage scripts source
export POST_SDC_TCL = $(CURDIR)/tools/hooks/post_sdc.tcl
export PRE_DETAIL_ROUTE_TCL = $(CURDIR)/tools/hooks/pre_detail_route.tcl
export ROUTE_OVERFLOW_TCL = $(CURDIR)/tools/hooks/route_overflow.tcl

# Synthesis of the patched RTL of the ECO, in the patched copy, whose file list counts from there
RUN_ECO_SYNTH = mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs && cd $(ECO_SRC) \
	&& RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports RTL_LIST=rtl/$(DESIGN_NAME).f \
	gatesyn --run-record $(ECO_DIR)/logs/1_synth.run.json $(CURDIR)/tools/synth.tcl > $(ECO_DIR)/logs/1_synth.log 2>&1 \
	|| { tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1; }

# ECO stage on the 1.0 final database: $(call run_eco_pnr,STAGE)
run_eco_pnr = mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs && RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports \
	LOG_DIR=$(ECO_DIR)/logs ECO_START_DB=$(RESULTS_DIR)/7_final.odb ECO_START_CHAINS=$(RESULTS_DIR)/scan_chains.txt \
	ECO_PLAN=$(ECO_DIR)/eco_plan.tcl laypnr -threads $(THREADS) -no_splash -no_init -exit \
	-log $(ECO_DIR)/logs/$(1).log $(FLOW_DIR)/$(1).tcl > /dev/null 2>&1 \
	|| { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }

# Equivalence of an ECO stage's netlist with the patched RTL: $(call run_eco_equivalence,STAGE).
# As for the frozen design, but the reference is read in the patched copy.
ECO_EQ_DIR = $(shell readlink -f build)/$(DESIGN_NAME)_eco/eqcheck_$(1)
run_eco_equivalence = rm -rf $(call ECO_EQ_DIR,$(1)) && mkdir -p $(call ECO_EQ_DIR,$(1))/in \
	&& cd $(ECO_SRC) && gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
		--threads $(THREADS) -o $(call ECO_EQ_DIR,$(1))/in/reference.v -f rtl/$(DESIGN_NAME).f > $(ECO_DIR)/logs/eqcheck_$(1).log 2>&1 \
	&& perl -0pe 's/,\s*scan_out\);/);/; s/output \[11:0\] scan_out;/wire [11:0] scan_out;/' \
		$(ECO_DIR)/$(1).v > $(call ECO_EQ_DIR,$(1))/in/netlist.v \
	&& cp -r $(ECO_DIR)/1_synth_stages $(call ECO_EQ_DIR,$(1))/in/stages \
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
		> $(call ECO_EQ_DIR,$(1))/job.yaml \
	&& cd $(call ECO_EQ_DIR,$(1)) && eqcheck --config job.yaml >> $(ECO_DIR)/logs/eqcheck_$(1).log 2>&1 \
	&& tail -1 $(ECO_DIR)/logs/eqcheck_$(1).log \
	|| { tail -5 $(ECO_DIR)/logs/eqcheck_$(1).log; exit 1; }
