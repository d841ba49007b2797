# Stencil array build

DESIGN_NAME := stencil_array
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD_DIR := build/$(DESIGN_NAME)
RESULTS_DIR := $(CURDIR)/$(BUILD_DIR)
ECO_NAME := $(DESIGN_NAME)_eco
ECO_DIR := $(CURDIR)/build/$(ECO_NAME)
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
include tools/grade.mk
include tools/spares.mk
include tools/r14.mk
include tools/r15.mk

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
# version or the thread count does, so a stage reruns only then. Each make writes its own
# temporary file, because CI's branches check the grade's stamps from two makes at once.
define stamp
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOG_DIR)
	@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS)"; $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(basename $(@F)): inputs changed"; fi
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

$(STAMP_DIR)/5_route.sha: $(RESULTS_DIR)/4_cts.odb $(LAYOUT_COMMON) $(FLOW_DIR)/5_route.tcl $(PRE_DETAIL_ROUTE_TCL) \
		$(ROUTE_OVERFLOW_TCL) FORCE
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
# models and layout, all from the final database of release 1.7, or with RELEASE=1.0 to 1.4 from
# the final database of that release (release 1.1's is the ECO's), whose functional constraints
# they take. VIEWS_DB names another database.
RELEASE ?= 1.7
VIEWS_SDC := $(SDC_FILE)
ifeq ($(RELEASE),1.0)
VIEWS_RESULTS := $(RESULTS_DIR)
VIEWS_STAGE := 7_final
else ifeq ($(RELEASE),1.2)
VIEWS_RESULTS := $(CURDIR)/$(or $(GRADE_BUILD),build/$(DESIGN_NAME)_r12)
VIEWS_STAGE := 7_final
VIEWS_SDC := $(CURDIR)/constraints/$(DESIGN_NAME)_r12.func.sdc
else ifeq ($(RELEASE),1.3)
VIEWS_RESULTS := $(CURDIR)/$(or $(SPARE_BUILD),build/$(DESIGN_NAME)_r13)
VIEWS_STAGE := 7_final
VIEWS_SDC := $(CURDIR)/constraints/$(DESIGN_NAME)_r12.func.sdc
else ifeq ($(RELEASE),1.4)
VIEWS_RESULTS := $(CURDIR)/$(or $(R14_BUILD),build/$(DESIGN_NAME)_r14)
VIEWS_STAGE := 7_final
VIEWS_SDC := $(CURDIR)/constraints/$(DESIGN_NAME)_r12.func.sdc
else ifeq ($(RELEASE),1.1)
VIEWS_RESULTS := $(ECO_DIR)
VIEWS_STAGE := 8_3_eco_final
else
VIEWS_RESULTS := $(CURDIR)/$(or $(R15_BUILD),build/$(DESIGN_NAME)_r15)
VIEWS_STAGE := 7_final
VIEWS_SDC := $(CURDIR)/constraints/$(DESIGN_NAME)_r12.func.sdc
endif
VIEWS_DIR := $(VIEWS_RESULTS)/views
VIEWS_DB ?= $(VIEWS_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_CHECK_DIR := $(VIEWS_RESULTS)/views_check
VIEW_CONSTRAINTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS_DIR)/$(DESIGN_NAME).$(mode).$(corner).sdc))
views: $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v _pg.v .spef .gds _ss.lib _ff.lib) $(VIEW_CONSTRAINTS)

$(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v _pg.v .spef) &: $(VIEWS_DB) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/settings.tcl
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	SDC_FILE=$(VIEWS_SDC) $(call run_views,physical)

$(VIEWS_DIR)/$(DESIGN_NAME).%.sdc: $(VIEWS_DIR)/$(DESIGN_NAME).spef $(wildcard constraints/$(DESIGN_NAME).*.sdc) $(VIEWS_SDC)
	SDC_FILE=$(VIEWS_SDC) $(call run_views,constraints,$(basename $*),$(if $(filter %.ss,$*),slow,fast))

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME).func.%.sdc
	SDC_FILE=$(VIEWS_SDC) $(call run_views,model,,$(if $(filter ss,$*),slow,fast))

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_RESULTS)/$(VIEWS_STAGE).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Check the views against the block: the abstract read back against the final DEF's outline
# and the pin plan, the checker's own faults, and the timing models and constraints against
# the flat routed block at each corner
.PHONY: views-check
views-check: views
	python3 $(SCRIPTS_DIR)/check_views.py all --views $(VIEWS_DIR) --def $(VIEWS_RESULTS)/$(VIEWS_STAGE).def \
		--work $(VIEWS_CHECK_DIR) --threads $(THREADS) --func-sdc $(VIEWS_SDC)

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

# Release 1.1: magnitude mode as a functional ECO on the release 1.0 final database. The
# patches in eco/ are applied to a copy of the frozen sources, whose RTL is synthesized as the
# ECO's equivalence reference. A script plans the netlist change from the two synthesized
# netlists, and the ECO stages make it on the 1.0 final database.
ECO_SRC := $(ECO_DIR)/src
ECO_STAMP_DIR := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.f tb/models/*.v model/*.py tests/*.py tests/cases/*)) design.json \
	$(sort $(wildcard scripts/* tools/*.sh tools/*.txt))
ECO_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
ECO_COMMON := $(LAYOUT_COMMON) $(FLOW_DIR)/eco_edit.tcl
export ECO_SRC

.PHONY: eco-src eco-synth eco-plan eco-place eco-route eco-final eco-equivalence
eco-src: $(ECO_SRC)/patched.sha
eco-synth: $(ECO_DIR)/1_synth.v
eco-plan: $(ECO_DIR)/eco_plan.tcl
eco-place: $(ECO_DIR)/8_1_eco_place.odb
eco-route: $(ECO_DIR)/8_2_eco_route.odb
eco-final: $(ECO_DIR)/8_3_eco_final.gds $(ECO_DIR)/8_3_eco_final.png

# Patch a copy of the frozen sources. The copy's checksums are the stamp of what follows.
$(ECO_STAMP_DIR)/src.sha: $(ECO_PATCHES) $(ECO_FROZEN) FORCE
	$(call stamp,true)

$(ECO_SRC)/patched.sha: $(ECO_STAMP_DIR)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests scripts tools design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && sha256sum rtl/* > patched.sha

# Synthesize the patched RTL
$(ECO_STAMP_DIR)/1_synth.sha: $(ECO_SRC)/patched.sha $(SDC_FILE) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VERSION))

$(ECO_DIR)/1_synth.v: $(ECO_STAMP_DIR)/1_synth.sha
	$(RUN_ECO_SYNTH)

# Plan the netlist change
$(ECO_DIR)/eco_plan.tcl: $(RESULTS_DIR)/1_synth.v $(ECO_DIR)/1_synth.v eco/changed_registers.txt scripts/eco_cones.py
	python3 scripts/eco_cones.py --frozen $(RESULTS_DIR)/1_synth.v --patched $(ECO_DIR)/1_synth.v \
		$(addprefix --lef ,$(ECO_LEFS)) --changed eco/changed_registers.txt --out $@

# The chain list is written by the placement stage of the frozen flow
$(RESULTS_DIR)/scan_chains.txt: $(RESULTS_DIR)/3_place.odb ;

# ECO stages from the 1.0 final database
$(ECO_STAMP_DIR)/8_1_eco_place.sha: $(RESULTS_DIR)/7_final.odb $(RESULTS_DIR)/scan_chains.txt $(ECO_DIR)/eco_plan.tcl \
		$(ECO_COMMON) $(FLOW_DIR)/8_1_eco_place.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(ECO_STAMP_DIR)/8_2_eco_route.sha: $(ECO_DIR)/8_1_eco_place.odb $(ECO_COMMON) $(FLOW_DIR)/8_2_eco_route.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(ECO_STAMP_DIR)/8_3_eco_final.sha: $(ECO_DIR)/8_2_eco_route.odb $(ECO_COMMON) $(FLOW_DIR)/8_3_eco_final.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(ECO_DIR)/%.odb: $(ECO_STAMP_DIR)/%.sha
	$(call run_eco_pnr,$*)

$(ECO_DIR)/8_3_eco_final.gds: $(ECO_DIR)/8_3_eco_final.odb $(SCRIPTS_DIR)/merge_gds.py
	klayout -zz -rd def=$(ECO_DIR)/8_3_eco_final.def -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
		-r $(SCRIPTS_DIR)/merge_gds.py > $(ECO_DIR)/logs/8_3_eco_final_gds.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/8_3_eco_final_gds.log; exit 1; }

$(ECO_DIR)/%.png: $(ECO_DIR)/%.odb $(SCRIPTS_DIR)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_DIR)/$*.def IMAGE_PNG=$@ \
		openroad -threads $(THREADS) -no_splash -no_init -exit $(SCRIPTS_DIR)/layout_image.tcl \
		> $(ECO_DIR)/logs/$*_image.log 2>&1 || { tail -20 $(ECO_DIR)/logs/$*_image.log; exit 1; }

# Equivalence of the ECO's final netlist with the patched RTL
eco-equivalence: $(ECO_DIR)/8_3_eco_final.odb
	$(call run_eco_equivalence,8_3_eco_final)

# Release 1.2: a 1.6 GHz grade of release 1.1 on a new layout from synthesis, in the released
# outline. Its sources are the frozen ones with the patches of eco/ and then of grade/patches;
# its flow is the released one with the scripts of grade/flow put over it; its constraints,
# build folder and stamps are its own, so that nothing the released builds read changes.
GRADE_NAME := $(DESIGN_NAME)_r12
GRADE_BUILD ?= build/$(GRADE_NAME)
GRADE_DIR := $(CURDIR)/$(GRADE_BUILD)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_STAMP_DIR := $(GRADE_DIR)/stamps
GRADE_PATCHES := $(sort $(wildcard grade/patches/*.patch))
GRADE_SDC := $(CURDIR)/constraints/$(GRADE_NAME).func.sdc

.PHONY: grade-src grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco grade-final grade-equivalence
grade-src: $(GRADE_SRC)/patched.sha
grade-synth: $(GRADE_DIR)/1_synth.v
grade-floorplan: $(GRADE_DIR)/2_floorplan.odb
grade-place: $(GRADE_DIR)/3_place.odb $(GRADE_DIR)/3_place.png
grade-cts: $(GRADE_DIR)/4_cts.odb
grade-route: $(GRADE_DIR)/5_route.odb
grade-eco: $(GRADE_DIR)/6_eco.odb
grade-final: $(GRADE_DIR)/7_final.gds $(GRADE_DIR)/7_final.png

# Patch a copy of the frozen sources with both releases' patches
$(GRADE_STAMP_DIR)/src.sha: $(ECO_PATCHES) $(GRADE_PATCHES) $(ECO_FROZEN) FORCE
	$(call stamp,true)

$(GRADE_SRC)/patched.sha: $(GRADE_STAMP_DIR)/src.sha
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb model tests scripts tools design.json $(GRADE_SRC)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
	cd $(GRADE_SRC) && sha256sum rtl/* > patched.sha

# Assemble the grade's flow: its own scripts where it has them, else the released ones. The
# released settings stay beside the grade's, which read them first. The list of the grade's
# own scripts is part of every copy's prerequisites, so that a script dropped from grade/flow
# gives way to the released one.
GRADE_OVERLAY := $(sort $(wildcard grade/flow/*.tcl))
$(GRADE_FLOW)/overlay.txt: FORCE
	@mkdir -p $(@D)
	@echo $(GRADE_OVERLAY) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_FLOW)/released_settings.tcl: $(FLOW_DIR)/settings.tcl
	@mkdir -p $(@D)
	cp $< $@

.SECONDEXPANSION:
$(GRADE_FLOW)/%.tcl: $$(firstword $$(wildcard grade/flow/$$*.tcl) $(FLOW_DIR)/$$*.tcl) $(GRADE_FLOW)/overlay.txt
	cp $< $@

# Synthesize the patched RTL at the grade's clock
$(GRADE_STAMP_DIR)/1_synth.sha: $(GRADE_SRC)/patched.sha $(GRADE_SDC) tools/synth.tcl tools/grade.mk FORCE
	$(call stamp,$(SYNTH_VERSION))

$(GRADE_DIR)/1_synth.v: $(GRADE_STAMP_DIR)/1_synth.sha
	$(RUN_GRADE_SYNTH)

# Layout stages, each from the database of the one before
GRADE_COMMON := $(addprefix $(GRADE_FLOW)/,settings.tcl released_settings.tcl) $(GRADE_SDC) $(POST_SDC_TCL) tools/grade.mk

$(GRADE_STAMP_DIR)/2_floorplan.sha: $(GRADE_DIR)/1_synth.v $(GRADE_COMMON) \
		$(addprefix $(GRADE_FLOW)/,2_floorplan.tcl floorplan_outline.tcl macros.tcl pins.tcl released_layout.tcl pdn.tcl scan_replace.tcl) FORCE
	$(call stamp,$(PNR_VERSION))

$(GRADE_STAMP_DIR)/3_place.sha: $(GRADE_DIR)/2_floorplan.odb $(GRADE_COMMON) \
		$(addprefix $(GRADE_FLOW)/,3_place.tcl slice_place.tcl scan_stitch.tcl) FORCE
	$(call stamp,$(PNR_VERSION))

$(GRADE_STAMP_DIR)/4_cts.sha: $(GRADE_DIR)/3_place.odb $(GRADE_COMMON) $(GRADE_FLOW)/4_cts.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(GRADE_STAMP_DIR)/5_route.sha: $(GRADE_DIR)/4_cts.odb $(GRADE_COMMON) $(GRADE_FLOW)/5_route.tcl $(PRE_DETAIL_ROUTE_TCL) \
		$(ROUTE_OVERFLOW_TCL) FORCE
	$(call stamp,$(PNR_VERSION))

$(GRADE_STAMP_DIR)/6_eco.sha: $(GRADE_DIR)/5_route.odb $(GRADE_COMMON) $(GRADE_FLOW)/6_eco.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(GRADE_STAMP_DIR)/7_final.sha: $(GRADE_DIR)/6_eco.odb $(GRADE_COMMON) $(GRADE_FLOW)/7_final.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(GRADE_DIR)/%.odb: $(GRADE_STAMP_DIR)/%.sha
	$(call run_grade_pnr,$*)

$(GRADE_DIR)/7_final.gds: $(GRADE_DIR)/7_final.odb $(SCRIPTS_DIR)/merge_gds.py
	klayout -zz -rd def=$(GRADE_DIR)/7_final.def -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
		-r $(SCRIPTS_DIR)/merge_gds.py > $(GRADE_DIR)/logs/7_final_gds.log 2>&1 \
		|| { tail -20 $(GRADE_DIR)/logs/7_final_gds.log; exit 1; }

$(GRADE_DIR)/%.png: $(GRADE_DIR)/%.odb $(SCRIPTS_DIR)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(GRADE_DIR)/$*.def IMAGE_PNG=$@ \
		openroad -threads $(THREADS) -no_splash -no_init -exit $(SCRIPTS_DIR)/layout_image.tcl \
		> $(GRADE_DIR)/logs/$*_image.log 2>&1 || { tail -20 $(GRADE_DIR)/logs/$*_image.log; exit 1; }

# Check that the committed outline and pin table are those of the built release 1.1 final layout
define GRADE_RELEASED
@mkdir -p $(GRADE_DIR)
python3 scripts/released_layout.py $(ECO_DIR)/8_3_eco_final.def --out $(GRADE_DIR)/released_layout.tcl
cmp grade/flow/released_layout.tcl $(GRADE_DIR)/released_layout.tcl
endef
.PHONY: grade-released
grade-released: $(ECO_DIR)/8_3_eco_final.odb
	$(GRADE_RELEASED)

# Equivalence of a grade stage's netlist with the grade's RTL, by default the final one
GRADE_EQ_STAGE ?= 7_final
grade-equivalence: $(GRADE_DIR)/$(GRADE_EQ_STAGE).odb
	$(call run_grade_equivalence,$(GRADE_EQ_STAGE))

# Release 1.3: release 1.2 laid out again from its synthesized netlist with groups of spare
# cells over the rows, for metal-only changes. It shares the grade's sources and constraints;
# its flow is the grade's with the scripts of spares/flow put over it, in a build folder of its own.
SPARE_NAME := $(DESIGN_NAME)_r13
SPARE_BUILD ?= build/$(SPARE_NAME)
SPARE_DIR := $(CURDIR)/$(SPARE_BUILD)
SPARE_FLOW := $(SPARE_DIR)/flow
SPARE_SRC := $(SPARE_DIR)/src
SPARE_STAMP_DIR := $(SPARE_DIR)/stamps
SPARE_SDC := $(GRADE_SDC)
SPARES_IN_USE := spares/in_use.txt

.PHONY: spare-src spare-floorplan spare-place spare-cts spare-route spare-eco spare-final spare-equivalence
spare-src: $(SPARE_SRC)/patched.sha
spare-floorplan: $(SPARE_DIR)/2_floorplan.odb
spare-place: $(SPARE_DIR)/3_place.odb $(SPARE_DIR)/3_place.png
spare-cts: $(SPARE_DIR)/4_cts.odb
spare-route: $(SPARE_DIR)/5_route.odb
spare-eco: $(SPARE_DIR)/6_eco.odb
spare-final: $(SPARE_DIR)/7_final.gds $(SPARE_DIR)/7_final.png

# Assemble the flow: release 1.3's scripts, else the grade's, else the released ones, and the
# grade's grid script, which release 1.3's reshapes
SPARE_OVERLAY := $(sort $(wildcard spares/flow/*.tcl))
$(SPARE_FLOW)/overlay.txt: FORCE
	@mkdir -p $(@D)
	@echo $(SPARE_OVERLAY) $(GRADE_OVERLAY) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_FLOW)/released_settings.tcl: $(FLOW_DIR)/settings.tcl
	@mkdir -p $(@D)
	cp $< $@

$(SPARE_FLOW)/grade_pdn.tcl: grade/flow/pdn.tcl
	@mkdir -p $(@D)
	cp $< $@

$(SPARE_FLOW)/%.tcl: $$(firstword $$(wildcard spares/flow/$$*.tcl grade/flow/$$*.tcl) $(FLOW_DIR)/$$*.tcl) $(SPARE_FLOW)/overlay.txt
	cp $< $@

# Copy the grade's patched sources, so that release 1.3's benches work in a folder of their own
$(SPARE_SRC)/patched.sha: $(GRADE_SRC)/patched.sha
	rm -rf $(SPARE_SRC) && mkdir -p $(SPARE_SRC)
	cd $(GRADE_SRC) && cp -r rtl tb model tests scripts tools design.json $(SPARE_SRC)/
	cp $< $@

# Start from the grade's synthesized netlist and its stage files for the equivalence hints
$(SPARE_DIR)/1_synth.v: $(GRADE_DIR)/1_synth.v
	@mkdir -p $(@D)
	rm -rf $(SPARE_DIR)/1_synth_stages && cp -r $(GRADE_DIR)/1_synth_stages $(SPARE_DIR)/
	cp $< $@

# Layout stages, each from the database of the one before
SPARE_COMMON := $(addprefix $(SPARE_FLOW)/,settings.tcl released_settings.tcl) $(SPARE_SDC) $(POST_SDC_TCL) tools/spares.mk

$(SPARE_STAMP_DIR)/2_floorplan.sha: $(SPARE_DIR)/1_synth.v $(SPARE_COMMON) \
		$(addprefix $(SPARE_FLOW)/,2_floorplan.tcl floorplan_outline.tcl macros.tcl pins.tcl released_layout.tcl pdn.tcl grade_pdn.tcl \
		scan_replace.tcl) FORCE
	$(call stamp,$(PNR_VERSION))

$(SPARE_STAMP_DIR)/3_place.sha: $(SPARE_DIR)/2_floorplan.odb $(SPARE_COMMON) \
		$(addprefix $(SPARE_FLOW)/,3_place.tcl slice_place.tcl spare_cells.tcl scan_stitch.tcl) FORCE
	$(call stamp,$(PNR_VERSION))

$(SPARE_STAMP_DIR)/4_cts.sha: $(SPARE_DIR)/3_place.odb $(SPARE_COMMON) $(SPARE_FLOW)/4_cts.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(SPARE_STAMP_DIR)/5_route.sha: $(SPARE_DIR)/4_cts.odb $(SPARE_COMMON) $(SPARE_FLOW)/5_route.tcl $(PRE_DETAIL_ROUTE_TCL) \
		$(ROUTE_OVERFLOW_TCL) FORCE
	$(call stamp,$(PNR_VERSION))

$(SPARE_STAMP_DIR)/6_eco.sha: $(SPARE_DIR)/5_route.odb $(SPARE_COMMON) $(SPARE_FLOW)/6_eco.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(SPARE_STAMP_DIR)/7_final.sha: $(SPARE_DIR)/6_eco.odb $(SPARE_COMMON) $(SPARE_FLOW)/7_final.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(SPARE_DIR)/%.odb: $(SPARE_STAMP_DIR)/%.sha
	$(call run_spare_pnr,$*)

$(SPARE_DIR)/7_final.gds: $(SPARE_DIR)/7_final.odb $(SCRIPTS_DIR)/merge_gds.py
	klayout -zz -rd def=$(SPARE_DIR)/7_final.def -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
		-r $(SCRIPTS_DIR)/merge_gds.py > $(SPARE_DIR)/logs/7_final_gds.log 2>&1 \
		|| { tail -20 $(SPARE_DIR)/logs/7_final_gds.log; exit 1; }

$(SPARE_DIR)/%.png: $(SPARE_DIR)/%.odb $(SCRIPTS_DIR)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SPARE_DIR)/$*.def IMAGE_PNG=$@ \
		openroad -threads $(THREADS) -no_splash -no_init -exit $(SCRIPTS_DIR)/layout_image.tcl \
		> $(SPARE_DIR)/logs/$*_image.log 2>&1 || { tail -20 $(SPARE_DIR)/logs/$*_image.log; exit 1; }

# Equivalence of a release 1.3 stage's netlist with the grade's RTL, by default the final one
SPARE_EQ_STAGE ?= 7_final
spare-equivalence: $(SPARE_DIR)/$(SPARE_EQ_STAGE).odb $(SPARE_SRC)/patched.sha
	$(call run_spare_equivalence,$(SPARE_EQ_STAGE))

# Spare check of a release 1.3 stage's DEF against the spare table and the list in use
SPARE_LEFS := $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
spare_check = python3 scripts/check_spares.py $(SPARE_DIR)/spare_cells.txt $(SPARE_DIR)/$(1).def --in-use $(SPARES_IN_USE) $(SPARE_LEFS)

# Release 1.4: the grade's RTL with the arming rules and the long-line counts mended (eco/r14),
# synthesized at the grade's clock and laid out anew by release 1.3's flow, spare groups included,
# in the released outline with the same pins. Its sources, stamps and build folder are its own.
R14_NAME := $(DESIGN_NAME)_r14
R14_BUILD ?= build/$(R14_NAME)
R14_DIR := $(CURDIR)/$(R14_BUILD)
R14_SRC := $(R14_DIR)/src
R14_FLOW := $(R14_DIR)/flow
R14_STAMP_DIR := $(R14_DIR)/stamps
R14_PATCHES := $(sort $(wildcard eco/r14/*.patch))
R14_SDC := $(GRADE_SDC)

.PHONY: r14-src r14-synth r14-floorplan r14-place r14-cts r14-route r14-eco r14-final r14-equivalence
r14-src: $(R14_SRC)/patched.sha
r14-synth: $(R14_DIR)/1_synth.v
r14-floorplan: $(R14_DIR)/2_floorplan.odb
r14-place: $(R14_DIR)/3_place.odb $(R14_DIR)/3_place.png
r14-cts: $(R14_DIR)/4_cts.odb
r14-route: $(R14_DIR)/5_route.odb
r14-eco: $(R14_DIR)/6_eco.odb
r14-final: $(R14_DIR)/7_final.gds $(R14_DIR)/7_final.png

# Patch a copy of the frozen sources with the patches of releases 1.1, 1.2 and 1.4
$(R14_STAMP_DIR)/src.sha: $(ECO_PATCHES) $(GRADE_PATCHES) $(R14_PATCHES) $(ECO_FROZEN) FORCE
	$(call stamp,true)

$(R14_SRC)/patched.sha: $(R14_STAMP_DIR)/src.sha
	rm -rf $(R14_SRC) && mkdir -p $(R14_SRC)
	cp -r rtl tb model tests scripts tools design.json $(R14_SRC)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(R14_PATCHES); do patch -p1 -s -d $(R14_SRC) < $$patch || exit 1; done
	cd $(R14_SRC) && sha256sum rtl/* > patched.sha

# Assemble the flow: release 1.4's scripts, else release 1.3's, else the grade's, else the
# released ones
R14_OVERLAY := $(sort $(wildcard r14/flow/*.tcl))
$(R14_FLOW)/overlay.txt: FORCE
	@mkdir -p $(@D)
	@echo $(R14_OVERLAY) $(SPARE_OVERLAY) $(GRADE_OVERLAY) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R14_FLOW)/released_settings.tcl: $(FLOW_DIR)/settings.tcl
	@mkdir -p $(@D)
	cp $< $@

$(R14_FLOW)/grade_pdn.tcl: grade/flow/pdn.tcl
	@mkdir -p $(@D)
	cp $< $@

$(R14_FLOW)/%.tcl: $$(firstword $$(wildcard r14/flow/$$*.tcl spares/flow/$$*.tcl grade/flow/$$*.tcl) $(FLOW_DIR)/$$*.tcl) $(R14_FLOW)/overlay.txt
	cp $< $@

# Synthesize the patched RTL at the grade's clock
$(R14_STAMP_DIR)/1_synth.sha: $(R14_SRC)/patched.sha $(R14_SDC) tools/synth.tcl tools/r14.mk FORCE
	$(call stamp,$(SYNTH_VERSION))

$(R14_DIR)/1_synth.v: $(R14_STAMP_DIR)/1_synth.sha
	$(RUN_R14_SYNTH)

# Layout stages, each from the database of the one before
R14_COMMON := $(addprefix $(R14_FLOW)/,settings.tcl released_settings.tcl) $(R14_SDC) $(POST_SDC_TCL) tools/r14.mk

$(R14_STAMP_DIR)/2_floorplan.sha: $(R14_DIR)/1_synth.v $(R14_COMMON) \
		$(addprefix $(R14_FLOW)/,2_floorplan.tcl floorplan_outline.tcl macros.tcl pins.tcl released_layout.tcl pdn.tcl grade_pdn.tcl \
		scan_replace.tcl) FORCE
	$(call stamp,$(PNR_VERSION))

$(R14_STAMP_DIR)/3_place.sha: $(R14_DIR)/2_floorplan.odb $(R14_COMMON) \
		$(addprefix $(R14_FLOW)/,3_place.tcl slice_place.tcl spare_cells.tcl scan_stitch.tcl) FORCE
	$(call stamp,$(PNR_VERSION))

$(R14_STAMP_DIR)/4_cts.sha: $(R14_DIR)/3_place.odb $(R14_COMMON) $(R14_FLOW)/4_cts.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(R14_STAMP_DIR)/5_route.sha: $(R14_DIR)/4_cts.odb $(R14_COMMON) $(R14_FLOW)/5_route.tcl $(PRE_DETAIL_ROUTE_TCL) \
		$(ROUTE_OVERFLOW_TCL) FORCE
	$(call stamp,$(PNR_VERSION))

$(R14_STAMP_DIR)/6_eco.sha: $(R14_DIR)/5_route.odb $(R14_COMMON) $(R14_FLOW)/6_eco.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(R14_STAMP_DIR)/7_final.sha: $(R14_DIR)/6_eco.odb $(R14_COMMON) $(R14_FLOW)/7_final.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(R14_DIR)/%.odb: $(R14_STAMP_DIR)/%.sha
	$(call run_r14_pnr,$*)

$(R14_DIR)/7_final.gds: $(R14_DIR)/7_final.odb $(SCRIPTS_DIR)/merge_gds.py
	klayout -zz -rd def=$(R14_DIR)/7_final.def -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
		-r $(SCRIPTS_DIR)/merge_gds.py > $(R14_DIR)/logs/7_final_gds.log 2>&1 \
		|| { tail -20 $(R14_DIR)/logs/7_final_gds.log; exit 1; }

$(R14_DIR)/%.png: $(R14_DIR)/%.odb $(SCRIPTS_DIR)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(R14_DIR)/$*.def IMAGE_PNG=$@ \
		openroad -threads $(THREADS) -no_splash -no_init -exit $(SCRIPTS_DIR)/layout_image.tcl \
		> $(R14_DIR)/logs/$*_image.log 2>&1 || { tail -20 $(R14_DIR)/logs/$*_image.log; exit 1; }

# Equivalence of a release 1.4 stage's netlist with its RTL, by default the final one
R14_EQ_STAGE ?= 7_final
r14-equivalence: $(R14_DIR)/$(R14_EQ_STAGE).odb
	$(call run_r14_equivalence,$(R14_EQ_STAGE))

# Spare check of a release 1.4 stage's DEF against its spare table and the list in use
r14_spare_check = python3 scripts/check_spares.py $(R14_DIR)/spare_cells.txt $(R14_DIR)/$(1).def --in-use $(SPARES_IN_USE) $(SPARE_LEFS)

# Release 1.7: the grade's RTL with the patches of releases 1.4 (eco/r14), 1.5 (eco/r15), 1.6
# (eco/r16) and 1.7 (eco/r17), synthesized at the grade's clock and laid out anew by release 1.3's
# flow with release 1.5's scripts over it, spare groups included, in the released outline with the
# same pins. Its sources, stamps and build folder keep release 1.5's names. Release 1.5 builds at
# commit 2676482 and release 1.6 at commit 8880624.
R15_NAME := $(DESIGN_NAME)_r15
R15_BUILD ?= build/$(R15_NAME)
R15_DIR := $(CURDIR)/$(R15_BUILD)
R15_SRC := $(R15_DIR)/src
R15_FLOW := $(R15_DIR)/flow
R15_STAMP_DIR := $(R15_DIR)/stamps
R15_PATCHES := $(sort $(wildcard eco/r14/*.patch)) $(sort $(wildcard eco/r15/*.patch)) $(sort $(wildcard eco/r16/*.patch)) \
	$(sort $(wildcard eco/r17/*.patch))
R15_SDC := $(GRADE_SDC)

.PHONY: r15-src r15-synth r15-floorplan r15-place r15-cts r15-route r15-eco r15-final r15-equivalence
r15-src: $(R15_SRC)/patched.sha
r15-synth: $(R15_DIR)/1_synth.v
r15-floorplan: $(R15_DIR)/2_floorplan.odb
r15-place: $(R15_DIR)/3_place.odb $(R15_DIR)/3_place.png
r15-cts: $(R15_DIR)/4_cts.odb
r15-route: $(R15_DIR)/5_route.odb
r15-eco: $(R15_DIR)/6_eco.odb
r15-final: $(R15_DIR)/7_final.gds $(R15_DIR)/7_final.png

# Patch a copy of the frozen sources with the patches of releases 1.1, 1.2, 1.4, 1.5, 1.6 and 1.7
$(R15_STAMP_DIR)/src.sha: $(ECO_PATCHES) $(GRADE_PATCHES) $(R15_PATCHES) $(ECO_FROZEN) FORCE
	$(call stamp,true)

$(R15_SRC)/patched.sha: $(R15_STAMP_DIR)/src.sha
	rm -rf $(R15_SRC) && mkdir -p $(R15_SRC)
	cp -r rtl tb model tests scripts tools design.json $(R15_SRC)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(R15_PATCHES); do patch -p1 -s -d $(R15_SRC) < $$patch || exit 1; done
	cd $(R15_SRC) && sha256sum rtl/* > patched.sha

# Assemble the flow: release 1.5's scripts, else release 1.4's, else release 1.3's, else the
# grade's, else the released ones
R15_OVERLAY := $(sort $(wildcard r15/flow/*.tcl)) $(R14_OVERLAY)
$(R15_FLOW)/overlay.txt: FORCE
	@mkdir -p $(@D)
	@echo $(R15_OVERLAY) $(SPARE_OVERLAY) $(GRADE_OVERLAY) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R15_FLOW)/released_settings.tcl: $(FLOW_DIR)/settings.tcl
	@mkdir -p $(@D)
	cp $< $@

$(R15_FLOW)/grade_pdn.tcl: grade/flow/pdn.tcl
	@mkdir -p $(@D)
	cp $< $@

$(R15_FLOW)/%.tcl: $$(firstword $$(wildcard r15/flow/$$*.tcl r14/flow/$$*.tcl spares/flow/$$*.tcl grade/flow/$$*.tcl) $(FLOW_DIR)/$$*.tcl) $(R15_FLOW)/overlay.txt
	cp $< $@

# Synthesize the patched RTL at the grade's clock
$(R15_STAMP_DIR)/1_synth.sha: $(R15_SRC)/patched.sha $(R15_SDC) tools/synth.tcl tools/r15.mk FORCE
	$(call stamp,$(SYNTH_VERSION))

$(R15_DIR)/1_synth.v: $(R15_STAMP_DIR)/1_synth.sha
	$(RUN_R15_SYNTH)

# Layout stages, each from the database of the one before
R15_COMMON := $(addprefix $(R15_FLOW)/,settings.tcl released_settings.tcl) $(R15_SDC) $(POST_SDC_TCL) tools/r15.mk

$(R15_STAMP_DIR)/2_floorplan.sha: $(R15_DIR)/1_synth.v $(R15_COMMON) \
		$(addprefix $(R15_FLOW)/,2_floorplan.tcl floorplan_outline.tcl macros.tcl pins.tcl released_layout.tcl pdn.tcl grade_pdn.tcl \
		scan_replace.tcl) FORCE
	$(call stamp,$(PNR_VERSION))

$(R15_STAMP_DIR)/3_place.sha: $(R15_DIR)/2_floorplan.odb $(R15_COMMON) \
		$(addprefix $(R15_FLOW)/,3_place.tcl slice_place.tcl spare_cells.tcl scan_stitch.tcl) FORCE
	$(call stamp,$(PNR_VERSION))

$(R15_STAMP_DIR)/4_cts.sha: $(R15_DIR)/3_place.odb $(R15_COMMON) $(R15_FLOW)/4_cts.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(R15_STAMP_DIR)/5_route.sha: $(R15_DIR)/4_cts.odb $(R15_COMMON) $(R15_FLOW)/5_route.tcl $(PRE_DETAIL_ROUTE_TCL) \
		$(ROUTE_OVERFLOW_TCL) FORCE
	$(call stamp,$(PNR_VERSION))

$(R15_STAMP_DIR)/6_eco.sha: $(R15_DIR)/5_route.odb $(R15_COMMON) $(R15_FLOW)/6_eco.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(R15_STAMP_DIR)/7_final.sha: $(R15_DIR)/6_eco.odb $(R15_COMMON) $(R15_FLOW)/7_final.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(R15_DIR)/%.odb: $(R15_STAMP_DIR)/%.sha
	$(call run_r15_pnr,$*)

$(R15_DIR)/7_final.gds: $(R15_DIR)/7_final.odb $(SCRIPTS_DIR)/merge_gds.py
	klayout -zz -rd def=$(R15_DIR)/7_final.def -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
		-r $(SCRIPTS_DIR)/merge_gds.py > $(R15_DIR)/logs/7_final_gds.log 2>&1 \
		|| { tail -20 $(R15_DIR)/logs/7_final_gds.log; exit 1; }

$(R15_DIR)/%.png: $(R15_DIR)/%.odb $(SCRIPTS_DIR)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(R15_DIR)/$*.def IMAGE_PNG=$@ \
		openroad -threads $(THREADS) -no_splash -no_init -exit $(SCRIPTS_DIR)/layout_image.tcl \
		> $(R15_DIR)/logs/$*_image.log 2>&1 || { tail -20 $(R15_DIR)/logs/$*_image.log; exit 1; }

# Equivalence of a release 1.7 stage's netlist with its RTL, by default the final one
R15_EQ_STAGE ?= 7_final
r15-equivalence: $(R15_DIR)/$(R15_EQ_STAGE).odb
	$(call run_r15_equivalence,$(R15_EQ_STAGE))

# The pending sets of releases 1.5 to 1.7 add about 5 points of the L at synthesis in the fixed
# outline, so the placed and final utilization miss the starting utilization's bands; the floorplan
# check lists that miss and fails if it ever passes
R15_LISTED := --listed-miss utilization

# Spare check of a release 1.7 stage's DEF against its spare table and the list in use
r15_spare_check = python3 scripts/check_spares.py $(R15_DIR)/spare_cells.txt $(R15_DIR)/$(1).def --in-use $(SPARES_IN_USE) $(SPARE_LEFS)


# Released layouts: a rebuild of release 1.0, 1.1, 1.2, 1.3, 1.4 or 1.7 must give its released final
# layout byte for byte (and release 1.0's routed layout before its last stage)
RELEASED_DIGESTS := signoff/released_layouts.md5
released_check = grep -F ' $(1)' $(RELEASED_DIGESTS) | md5sum --check --strict -

.PHONY: released-check-1.0 released-check-1.1 released-check-1.2 released-check-1.3 released-check-1.4 released-check-1.7 \
	released-check-routed
released-check-1.0: $(RESULTS_DIR)/7_final.odb
	$(call released_check,build/$(DESIGN_NAME)/7_final.def)

released-check-1.1: $(ECO_DIR)/8_3_eco_final.odb
	$(call released_check,build/$(ECO_NAME)/8_3_eco_final.def)

released-check-1.2: $(GRADE_DIR)/7_final.odb
	$(call released_check,build/$(GRADE_NAME)/7_final.def)

released-check-1.3: $(SPARE_DIR)/7_final.odb
	$(call released_check,build/$(SPARE_NAME)/7_final.def)

released-check-1.4: $(R14_DIR)/7_final.odb
	$(call released_check,build/$(R14_NAME)/7_final.def)

released-check-1.7: $(R15_DIR)/7_final.odb
	$(call released_check,build/$(R15_NAME)/7_final.def)

released-check-routed: $(RESULTS_DIR)/6_eco.odb
	$(call released_check,build/$(DESIGN_NAME)/6_eco.def)

# Continuous integration covers release 1.7 alone: the tests of the route stage's overflow count
# and of the spare check, the sign-off command's function checks of its RTL, the power-up case
# from random states, then its flow through detailed routing and the repair after it with the
# early and floorplan checks, the sign-off layout and slack checks, the slice and spare checks,
# the scan shift simulation and the equivalence of the routed netlist, and its final layout with
# its digest. Releases 1.0 to 1.6 have the faults that later releases mend. The builds of 1.0 to
# 1.4 stay in this file, release 1.5 builds at commit 2676482 and release 1.6 at commit 8880624,
# and CI ran each of them up to the commits that the README names.
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
ECO_SIGNOFF_CONFIG := signoff/$(ECO_NAME).toml
GRADE_SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
SPARE_SIGNOFF_CONFIG := signoff/$(SPARE_NAME).toml
R14_SIGNOFF_CONFIG := signoff/$(R14_NAME).toml
R15_SIGNOFF_CONFIG := signoff/$(R15_NAME).toml
SIGNOFF_OUT := build/signoff
.PHONY: ci-r15
ci:
	tclsh tools/tests/route_overflow_test.tcl
	python3 tests/spares/test_check_spares.py
	$(MAKE) r15-src
	signoff run $(R15_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_r15_function
	cd $(R15_SRC) && scripts/reset_from_unknown.sh --threads $(THREADS)
	$(MAKE) ci-r15

ci-r15:
	$(MAKE) r15-place
	signoff run $(R15_SIGNOFF_CONFIG) --early $(R15_BUILD)/3_place.def --out $(SIGNOFF_OUT)/ci_r15_early
	python3 scripts/check_floorplan.py $(R15_BUILD)/3_place.def --settings $(R15_FLOW)/released_settings.tcl $(R15_LISTED)
	$(MAKE) r15-eco
	signoff run $(R15_SIGNOFF_CONFIG) -D stage=6_eco --only placement,macros,grid,routing,slack -j 4 --out $(SIGNOFF_OUT)/ci_r15_layout
	python3 scripts/check_slices.py $(R15_BUILD)/slice_sites.txt $(R15_BUILD)/6_eco.def
	$(call r15_spare_check,6_eco)
	python3 scripts/scan_shift_sim.py --netlist $(R15_DIR)/6_eco.v --chains $(R15_DIR)/scan_chains.txt --work $(R15_BUILD)/scan_shift --threads 4
	$(MAKE) r15-equivalence R15_EQ_STAGE=6_eco
	$(MAKE) released-check-1.7

# Sign-off: the sign-off command and the project's own checks on a release's final database.
# make signoff signs off release 1.7, the released design: it checks its final layout's digest
# and proves the final netlist against its RTL first. Its frozen check starts from
# $(R14_FROZEN_START), release 1.1's outline, pins, SRAM macros and M9 straps, which
# scripts/frozen_start.py wrote from release 1.1's final layout; make frozen-start-check builds
# release 1.0 and the release 1.1 ECO, checks that layout's digest and writes the file again.
# make signoff-1.0 to signoff-1.4 sign off the earlier releases as before (release 1.5: make
# signoff at commit 2676482, release 1.6: at commit 8880624). Run at most two
# sign-off runs side by side: a run holds 9 to 15 GB at its peak, and three on 47 GB lost one to
# the kernel's out-of-memory killer. All sign-off runs take the release bars (--release: record
# and nothing pending) unless SIGNOFF_FLAGS, ECO_SIGNOFF_FLAGS, GRADE_SIGNOFF_FLAGS,
# SPARE_SIGNOFF_FLAGS, R14_SIGNOFF_FLAGS or R15_SIGNOFF_FLAGS say otherwise; --record writes that
# configuration's rows of runs/signoff.csv instead, which the others' runs read, so use it on one
# configuration at a time. The clock tree, repair and hold buffers add about three points of
# utilization after placement, so the final database is allowed four.
SIGNOFF_FLAGS ?= --release
ECO_SIGNOFF_FLAGS ?= --release
GRADE_SIGNOFF_FLAGS ?= --release
SPARE_SIGNOFF_FLAGS ?= --release
R14_SIGNOFF_FLAGS ?= --release
R15_SIGNOFF_FLAGS ?= --release
.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.7 frozen-start-check
signoff: signoff-1.7

R14_FROZEN_START := signoff/release_1_1_frozen_start.def
frozen-start-check: $(ECO_DIR)/8_3_eco_final.odb
	$(call released_check,build/$(ECO_NAME)/8_3_eco_final.def)
	@mkdir -p $(R14_DIR)
	python3 scripts/frozen_start.py $(ECO_DIR)/8_3_eco_final.def --out $(R14_DIR)/release_1_1_frozen_start.def
	cmp $(R14_FROZEN_START) $(R14_DIR)/release_1_1_frozen_start.def

signoff-1.0: $(RESULTS_DIR)/7_final.gds $(RESULTS_DIR)/7_final.png
	$(call released_check,build/$(DESIGN_NAME)/7_final.def)
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN_NAME)
	python3 scripts/check_floorplan.py $(BUILD_DIR)/7_final.def --settings flow/settings.tcl --growth 4
	python3 scripts/check_slices.py $(BUILD_DIR)/slice_sites.txt $(BUILD_DIR)/7_final.def
	python3 scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/7_final.v --chains $(BUILD_DIR)/scan_chains.txt --work build/scan_shift --threads $(THREADS)
	scripts/run_bench.sh --netlist $(BUILD_DIR)/7_final.v --four-state reset_traffic
	scripts/reset_from_unknown.sh --threads $(THREADS)

signoff-1.1: $(ECO_DIR)/8_3_eco_final.gds $(ECO_DIR)/8_3_eco_final.png
	$(call run_eco_equivalence,8_3_eco_final)
	$(call released_check,build/$(ECO_NAME)/8_3_eco_final.def)
	signoff run $(ECO_SIGNOFF_CONFIG) -j 4 $(ECO_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(ECO_NAME)
	$(ECO_CHECKS)

signoff-1.2: $(GRADE_DIR)/7_final.gds $(GRADE_DIR)/7_final.png $(ECO_DIR)/8_3_eco_final.odb
	$(call released_check,build/$(ECO_NAME)/8_3_eco_final.def)
	$(call released_check,build/$(GRADE_NAME)/7_final.def)
	$(GRADE_RELEASED)
	$(call run_grade_equivalence,7_final)
	signoff run $(GRADE_SIGNOFF_CONFIG) -j 4 $(GRADE_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(GRADE_NAME)
	$(GRADE_CHECKS)
	python3 scripts/check_rail_drop.py $(SIGNOFF_OUT)/$(GRADE_NAME) --limit VDD=1.59 --limit VSS=1.83

signoff-1.3: $(SPARE_DIR)/7_final.gds $(SPARE_DIR)/7_final.png $(SPARE_SRC)/patched.sha $(ECO_DIR)/8_3_eco_final.odb
	$(call released_check,build/$(ECO_NAME)/8_3_eco_final.def)
	$(call released_check,build/$(SPARE_NAME)/7_final.def)
	$(call run_spare_equivalence,7_final)
	signoff run $(SPARE_SIGNOFF_CONFIG) -j 4 $(SPARE_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(SPARE_NAME)
	$(SPARE_CHECKS)
	python3 scripts/check_rail_drop.py $(SIGNOFF_OUT)/$(SPARE_NAME) --limit VDD=1.59 --limit VSS=1.83

signoff-1.4: $(R14_DIR)/7_final.gds $(R14_DIR)/7_final.png $(R14_SRC)/patched.sha $(R14_FROZEN_START)
	$(call released_check,build/$(R14_NAME)/7_final.def)
	$(call run_r14_equivalence,7_final)
	signoff run $(R14_SIGNOFF_CONFIG) -j 4 $(R14_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(R14_NAME)
	$(R14_CHECKS)
	python3 scripts/check_rail_drop.py $(SIGNOFF_OUT)/$(R14_NAME) --limit VDD=1.59 --limit VSS=1.83

signoff-1.7: $(R15_DIR)/7_final.gds $(R15_DIR)/7_final.png $(R15_SRC)/patched.sha $(R14_FROZEN_START)
	$(call released_check,build/$(R15_NAME)/7_final.def)
	$(call run_r15_equivalence,7_final)
	signoff run $(R15_SIGNOFF_CONFIG) -j 4 $(R15_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(R15_NAME)
	$(R15_CHECKS)
	python3 scripts/check_rail_drop.py $(SIGNOFF_OUT)/$(R15_NAME) --limit VDD=1.59 --limit VSS=1.83

# The project's own checks on the ECO's final database, the bench and its scripts run from
# the patched copy
define ECO_CHECKS
python3 scripts/eco_except.py $(ECO_DIR)/eco_removed_cells.txt $(ECO_SIGNOFF_CONFIG) --check
python3 scripts/check_floorplan.py $(ECO_DIR)/8_3_eco_final.def --settings flow/settings.tcl --growth 4
python3 scripts/check_slices.py $(BUILD_DIR)/slice_sites.txt $(ECO_DIR)/8_3_eco_final.def
python3 scripts/scan_shift_sim.py --netlist $(ECO_DIR)/8_3_eco_final.v --chains $(ECO_DIR)/scan_chains.txt --work build/eco_scan_shift --threads $(THREADS)
cd $(ECO_SRC) && scripts/run_bench.sh --netlist $(ECO_DIR)/8_3_eco_final.v --four-state reset_traffic
cd $(ECO_SRC) && scripts/reset_from_unknown.sh --threads $(THREADS)
endef
.PHONY: eco-checks
eco-checks: $(ECO_DIR)/8_3_eco_final.odb
	$(ECO_CHECKS)

# The project's own checks on release 1.2's final database, the bench and its scripts run from
# its patched copy, and its functional-mode report of clock-gate enables and scan outputs
define GRADE_CHECKS
python3 scripts/check_floorplan.py $(GRADE_DIR)/7_final.def --settings $(GRADE_FLOW)/released_settings.tcl --growth 4
python3 scripts/check_slices.py $(GRADE_DIR)/slice_sites.txt $(GRADE_DIR)/7_final.def
python3 scripts/scan_shift_sim.py --netlist $(GRADE_DIR)/7_final.v --chains $(GRADE_DIR)/scan_chains.txt --work $(GRADE_BUILD)/scan_shift --threads $(THREADS)
cd $(GRADE_SRC) && scripts/run_bench.sh --netlist $(GRADE_DIR)/7_final.v --four-state reset_traffic
cd $(GRADE_SRC) && scripts/reset_from_unknown.sh --threads $(THREADS)
endef
.PHONY: grade-checks
grade-checks: $(GRADE_DIR)/7_final.odb
	$(GRADE_CHECKS)

# The project's own checks on release 1.3's final database, the spare check among them with the
# list of spares in use, the bench and its scripts run from its copy of the sources
define SPARE_CHECKS
python3 scripts/check_floorplan.py $(SPARE_DIR)/7_final.def --settings $(SPARE_FLOW)/released_settings.tcl --growth 4
python3 scripts/check_slices.py $(SPARE_DIR)/slice_sites.txt $(SPARE_DIR)/7_final.def
$(call spare_check,7_final)
python3 scripts/scan_shift_sim.py --netlist $(SPARE_DIR)/7_final.v --chains $(SPARE_DIR)/scan_chains.txt --work $(SPARE_BUILD)/scan_shift --threads $(THREADS)
cd $(SPARE_SRC) && scripts/run_bench.sh --netlist $(SPARE_DIR)/7_final.v --four-state reset_traffic
cd $(SPARE_SRC) && scripts/reset_from_unknown.sh --threads $(THREADS)
endef
.PHONY: spare-checks
spare-checks: $(SPARE_DIR)/7_final.odb $(SPARE_SRC)/patched.sha
	$(SPARE_CHECKS)

# The project's own checks on release 1.4's final database, as for release 1.3, from its own copy
define R14_CHECKS
python3 scripts/check_floorplan.py $(R14_DIR)/7_final.def --settings $(R14_FLOW)/released_settings.tcl --growth 4
python3 scripts/check_slices.py $(R14_DIR)/slice_sites.txt $(R14_DIR)/7_final.def
$(call r14_spare_check,7_final)
python3 scripts/scan_shift_sim.py --netlist $(R14_DIR)/7_final.v --chains $(R14_DIR)/scan_chains.txt --work $(R14_BUILD)/scan_shift --threads $(THREADS)
cd $(R14_SRC) && scripts/run_bench.sh --netlist $(R14_DIR)/7_final.v --four-state reset_traffic
cd $(R14_SRC) && scripts/reset_from_unknown.sh --threads $(THREADS)
endef
.PHONY: r14-checks
r14-checks: $(R14_DIR)/7_final.odb $(R14_SRC)/patched.sha
	$(R14_CHECKS)

# The project's own checks on release 1.7's final database, as for release 1.4, from its own copy
define R15_CHECKS
python3 scripts/check_floorplan.py $(R15_DIR)/7_final.def --settings $(R15_FLOW)/released_settings.tcl --growth 4 $(R15_LISTED)
python3 scripts/check_slices.py $(R15_DIR)/slice_sites.txt $(R15_DIR)/7_final.def
$(call r15_spare_check,7_final)
python3 scripts/scan_shift_sim.py --netlist $(R15_DIR)/7_final.v --chains $(R15_DIR)/scan_chains.txt --work $(R15_BUILD)/scan_shift --threads $(THREADS)
cd $(R15_SRC) && scripts/run_bench.sh --netlist $(R15_DIR)/7_final.v --four-state reset_traffic
cd $(R15_SRC) && scripts/reset_from_unknown.sh --threads $(THREADS)
endef
.PHONY: r15-checks
r15-checks: $(R15_DIR)/7_final.odb $(R15_SRC)/patched.sha
	$(R15_CHECKS)

clean:
	rm -rf $(BUILD_DIR)

FORCE:
