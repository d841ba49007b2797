# Stencil array build

DESIGN_NAME := stencil_array
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD_DIR := build/$(DESIGN_NAME)
RESULTS_DIR := $(CURDIR)/$(BUILD_DIR)
REPORTS_DIR := $(RESULTS_DIR)/reports
LOG_DIR := $(RESULTS_DIR)/logs
STAMP_DIR := $(RESULTS_DIR)/stamps
FLOW_DIR := $(CURDIR)/flow
SCRIPTS_DIR := $(CURDIR)/scripts

RTL_LIST := rtl/$(DESIGN_NAME).f
RTL_FILES := $(RTL_LIST) $(sort $(wildcard rtl/*.sv rtl/*.svh rtl/*.v))
SDC_FILE := $(CURDIR)/constraints/$(DESIGN_NAME).func.sdc

export DESIGN_NAME THREADS PLATFORM_DIR RESULTS_DIR REPORTS_DIR LOG_DIR FLOW_DIR SCRIPTS_DIR RTL_LIST SDC_FILE

include tools/tools.mk

.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts route eco final views equivalence compare_timers ci signoff clean FORCE
all: final

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.png
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
eco: $(RESULTS_DIR)/6_eco.odb
final: $(RESULTS_DIR)/7_final.gds $(RESULTS_DIR)/7_final.png

# Stamp a stage's inputs by content. The stamp file changes only when an input, the tool
# version or the thread count does, so a stage reruns only then.
define stamp
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOG_DIR)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS)"; $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(basename $(@F)): inputs changed"; fi
endef

# Synthesis
$(STAMP_DIR)/1_synth.sha: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VERSION))

$(RESULTS_DIR)/1_synth.v: $(STAMP_DIR)/1_synth.sha
	$(RUN_SYNTH)

# Layout stages, each from the database of the one before
LAYOUT_COMMON := $(FLOW_DIR)/settings.tcl $(SDC_FILE) $(POST_SDC_TCL) tools/tools.mk

$(STAMP_DIR)/2_floorplan.sha: $(RESULTS_DIR)/1_synth.v $(LAYOUT_COMMON) \
		$(addprefix $(FLOW_DIR)/,2_floorplan.tcl floorplan_outline.tcl macros.tcl pins.tcl pdn.tcl scan_replace.tcl) FORCE
	$(call stamp,$(PNR_VERSION))

$(STAMP_DIR)/3_place.sha: $(RESULTS_DIR)/2_floorplan.odb $(LAYOUT_COMMON) \
		$(addprefix $(FLOW_DIR)/,3_place.tcl slice_place.tcl scan_stitch.tcl) FORCE
	$(call stamp,$(PNR_VERSION))

$(STAMP_DIR)/4_cts.sha: $(RESULTS_DIR)/3_place.odb $(LAYOUT_COMMON) $(FLOW_DIR)/4_cts.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(STAMP_DIR)/5_route.sha: $(RESULTS_DIR)/4_cts.odb $(LAYOUT_COMMON) $(FLOW_DIR)/5_route.tcl $(PRE_DETAIL_ROUTE_TCL) FORCE
	$(call stamp,$(PNR_VERSION))

$(STAMP_DIR)/6_eco.sha: $(RESULTS_DIR)/5_route.odb $(LAYOUT_COMMON) $(FLOW_DIR)/6_eco.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(STAMP_DIR)/7_final.sha: $(RESULTS_DIR)/6_eco.odb $(LAYOUT_COMMON) $(FLOW_DIR)/7_final.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(RESULTS_DIR)/%.odb: $(STAMP_DIR)/%.sha
	$(call run_pnr,$*)

# Final views for the open tools: GDS by KLayout, pictures by OpenROAD
$(RESULTS_DIR)/7_final.gds: $(RESULTS_DIR)/7_final.odb $(SCRIPTS_DIR)/merge_gds.py
	klayout -zz -rd def=$(RESULTS_DIR)/7_final.def -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
		-r $(SCRIPTS_DIR)/merge_gds.py > $(LOG_DIR)/7_final_gds.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/7_final_gds.log; exit 1; }

$(RESULTS_DIR)/%.png: $(RESULTS_DIR)/%.odb $(SCRIPTS_DIR)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS_DIR)/$*.def IMAGE_PNG=$@ \
		openroad -threads $(THREADS) -no_splash -no_init -exit $(SCRIPTS_DIR)/layout_image.tcl \
		> $(LOG_DIR)/$*_image.log 2>&1 || { tail -20 $(LOG_DIR)/$*_image.log; exit 1; }

# Hand-off views: abstract, netlists, parasitics, constraints for each mode and corner, timing
# models and layout, all from the final database. VIEWS_DB names another database to write them from.
VIEWS_DIR := $(RESULTS_DIR)/views
VIEWS_DB ?= $(RESULTS_DIR)/7_final.odb
VIEWS_CHECK_DIR := $(RESULTS_DIR)/views_check
VIEW_CONSTRAINTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS_DIR)/$(DESIGN_NAME).$(mode).$(corner).sdc))
views: $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v _pg.v .spef .gds _ss.lib _ff.lib) $(VIEW_CONSTRAINTS)

$(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v _pg.v .spef) &: $(VIEWS_DB) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/settings.tcl
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(call run_views,physical)

$(VIEWS_DIR)/$(DESIGN_NAME).%.sdc: $(VIEWS_DIR)/$(DESIGN_NAME).spef $(wildcard constraints/$(DESIGN_NAME).*.sdc)
	$(call run_views,constraints,$(basename $*),$(if $(filter %.ss,$*),slow,fast))

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME).func.%.sdc
	$(call run_views,model,,$(if $(filter ss,$*),slow,fast))

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/7_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Check the views against the block: the abstract read back against the final DEF's outline
# and the pin plan, the checker's own faults, and the timing models and constraints against
# the flat routed block at each corner
.PHONY: views-check
views-check: views
	python3 $(SCRIPTS_DIR)/check_views.py all --views $(VIEWS_DIR) --def $(RESULTS_DIR)/7_final.def \
		--work $(VIEWS_CHECK_DIR) --threads $(THREADS)

# Equivalence of a stage's netlist with the RTL, by default the final one
EQ_STAGE ?= 7_final
equivalence: $(RESULTS_DIR)/$(EQ_STAGE).odb
	$(call run_equivalence,$(EQ_STAGE))

# Compare the flow's timer with a sign-off run's at its 20 worst setup and hold ends:
# make compare_timers COMPARE_SIGNOFF_DIR=build/signoff/NAME/timing/func [COMPARE_AIM=default]
# [COMPARE_SPEF_DIR=build/signoff/NAME/parasitics]
compare_timers: $(RESULTS_DIR)/7_final.odb
	COMPARE_SIGNOFF_DIR=$(abspath $(COMPARE_SIGNOFF_DIR)) $(if $(filter default,$(COMPARE_AIM)),COMPARE_HOOK=$(CURDIR)/tools/hooks/router_default_aim.tcl) \
		$(if $(COMPARE_SPEF_DIR),COMPARE_SPEF_DIR=$(abspath $(COMPARE_SPEF_DIR))) $(call run_pnr,compare_timers)
	@grep '^compare' $(LOG_DIR)/compare_timers.log

# Continuous integration: the sign-off command's function checks, the placed design's early
# checks and floorplan targets, then the flow through detailed routing and the ECO, with the
# layout and slack checks, the slice check, the scan shift simulation and the equivalence of
# the routed netlist
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
SIGNOFF_OUT := build/signoff
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_function
	scripts/reset_from_unknown.sh --threads $(THREADS)
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out $(SIGNOFF_OUT)/ci_early
	python3 scripts/check_floorplan.py $(BUILD_DIR)/3_place.def --settings flow/settings.tcl
	$(MAKE) eco
	signoff run $(SIGNOFF_CONFIG) -D stage=6_eco --only placement,macros,grid,routing,slack -j $(THREADS) --out $(SIGNOFF_OUT)/ci_layout
	python3 scripts/check_slices.py $(BUILD_DIR)/slice_sites.txt $(BUILD_DIR)/6_eco.def
	python3 scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/6_eco.v --chains $(BUILD_DIR)/scan_chains.txt --work build/scan_shift --threads $(THREADS)
	$(MAKE) equivalence EQ_STAGE=6_eco

# Sign-off: the whole flow with the hand-off views, the sign-off command, and the project's
# own checks on the final database. SIGNOFF_FLAGS=--record writes runs/signoff.csv from this
# run. The clock tree, repair and hold buffers add about three
# points of utilization after placement, so the final database is allowed four.
signoff: final views
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN_NAME)
	python3 scripts/check_floorplan.py $(BUILD_DIR)/7_final.def --settings flow/settings.tcl --growth 4
	python3 scripts/check_slices.py $(BUILD_DIR)/slice_sites.txt $(BUILD_DIR)/7_final.def
	python3 scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/7_final.v --chains $(BUILD_DIR)/scan_chains.txt --work build/scan_shift --threads $(THREADS)
	scripts/run_bench.sh --netlist $(BUILD_DIR)/7_final.v --four-state reset_traffic
	scripts/reset_from_unknown.sh --threads $(THREADS)

clean:
	rm -rf $(BUILD_DIR)

FORCE:
