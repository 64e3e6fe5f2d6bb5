# ----------------------------------------------------------------------------
# flow.mk
# Synthesis, place and route and equivalence commands
# ----------------------------------------------------------------------------
SYNTHESIS   = gatesyn
LAYOUT      = /usr/local/bin/laypnr
EQUIVALENCE = eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(eval $(call stamp_rule,synth,$(VERILOG_FILES) $(wildcard $(RTL_LIBRARY_DIR)/*.sv) $(SDC_FILES) \
  $(LEVEL_CONFIGS) tools/synth.tcl))

$(BUILD)/synth/$(DESIGN).v: $(call stamp,synth)
	mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_LEF_FILES="$(LEF_FILES)" \
	  SYNTH_SDC_DIRS="$(sort $(dir $(abspath $(GRADE_SDC_FILES))))" \
	  THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(BUILD)/synth/synth.log

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The stock flow runs on the place and route tool from the synthesized
# netlist: its own synthesis is skipped by putting the netlist and the SDC
# in its results folder, and each call runs its steps without date checks.
ORFS_RESULTS = $(BUILD)/orfs/results/$(PLATFORM)/$(DESIGN)/base
ORFS_REPORTS = $(BUILD)/orfs/reports/$(PLATFORM)/$(DESIGN)/base
# Settings that only laypnr has are kept here, one file for each level that
# has some. The level's scripts source the file that LAYOUT_HOOKS names, and
# the floorplan stage, where they are set, follows its contents.
LAYOUT_HOOKS_combiner = tools/top_hooks.tcl
LAYOUT_HOOKS = $(LAYOUT_HOOKS_$(DESIGN))
ifneq ($(LAYOUT_HOOKS),)
$(eval $(call stamp_rule,layout_hooks,$(LAYOUT_HOOKS)))
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(abspath $(BUILD))/orfs OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
  $(if $(LAYOUT_HOOKS),LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)))

$(BUILD)/floorplan/floorplan.def: $(BUILD)/synth/$(DESIGN).v $(call stamp,floorplan) \
  $(if $(LAYOUT_HOOKS),$(call stamp,layout_hooks))
	rm -rf $(BUILD)/orfs
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/synth/$(DESIGN).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(BUILD)/place/placed.def: $(BUILD)/floorplan/floorplan.def $(call stamp,place)
	$(ORFS) do-place

$(BUILD)/place/placed.v: $(BUILD)/place/placed.def

$(BUILD)/cts/cts.def: $(BUILD)/place/placed.def $(call stamp,cts)
	$(ORFS) do-cts

$(BUILD)/grt/timing.txt: $(BUILD)/cts/cts.def $(call stamp,grt)
	$(ORFS) do-5_1_grt

# The last NUM_CORES on the command line counts.
$(BUILD)/route/routed.def: $(BUILD)/grt/timing.txt $(call stamp,route)
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(BUILD)/route/drc.rpt

# The fill stage draws the metal fill into the routed database, and the
# finish starts from it in place of the stock flow's own fill step.
$(BUILD)/fill/fill.odb: $(BUILD)/route/routed.def $(call stamp,fill)
	mkdir -p $(@D)
	FILL_START=$(ORFS_RESULTS)/5_route.odb FILL_RESULT=$@ FILL_REPORT=$(@D)/fill.txt FILL_WORK=$(@D)/rules \
	  FILL_BEFORE_DEF=$(@D)/before.def FILL_CRITICAL_NETS=$(@D)/critical_nets.txt \
	  $(LAYOUT) -exit $(COMMON)/fill_stage.tcl 2>&1 | tee $(@D)/fill.log

# The finish stage writes every final file at once.
FINAL_OUTPUTS = $(FINAL)/final.def $(FINAL)/final.v $(FINAL)/stream.gds $(FINAL)/final.odb \
                $(VIEW_CORNERS:%=$(FINAL)/%.spef)

$(FINAL_OUTPUTS) &: $(BUILD)/fill/fill.odb $(call stamp,finish)
	cp $(BUILD)/fill/fill.odb $(ORFS_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ORFS_RESULTS)/6_final.def $(FINAL)/final.def
	cp $(ORFS_RESULTS)/6_final.odb $(FINAL)/final.odb
	cp $(ORFS_RESULTS)/6_final.v $(FINAL)/final.v
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL)/stream.gds

# The routed layout is also finished without fill, in a variant of its
# own, for the views that the top is laid out against.
UNFILLED         = $(BUILD)/unfilled
UNFILLED_RESULTS = $(UNFILLED)/orfs/results/$(PLATFORM)/$(DESIGN)/unfilled
UNFILLED_OUTPUTS = $(UNFILLED)/final/final.odb $(VIEW_CORNERS:%=$(UNFILLED)/final/%.spef)

$(UNFILLED_OUTPUTS) &: $(BUILD)/route/routed.def $(call stamp,finish)
	rm -rf $(UNFILLED)
	mkdir -p $(UNFILLED_RESULTS) $(UNFILLED)/final
	cp $(ORFS_RESULTS)/5_route.odb $(UNFILLED_RESULTS)/6_1_fill.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(UNFILLED_RESULTS)/6_1_fill.sdc
	$(ORFS) WORK_HOME=$(abspath $(UNFILLED))/orfs FLOW_VARIANT=unfilled EXPORT_DIR=$(abspath $(UNFILLED)) \
	  do-6_report
	cp $(UNFILLED_RESULTS)/6_final.odb $(UNFILLED)/final/final.odb

# ----------------------------------------------------------------------------
# Timing views and abstract
# ----------------------------------------------------------------------------
# One session for each corner, with that corner's libraries alone.
LIB_FILES_slow = $(SLOW_LIB_FILES)
LIB_FILES_typ  = $(TYP_LIB_FILES)
LIB_FILES_fast = $(FAST_LIB_FILES)

VIEW = DESIGN_NAME=$(DESIGN_NAME) VIEW_SDC=$(abspath $(VIEW_SDC)) $(LAYOUT) -exit $(COMMON)/abstract.tcl

$(BUILD)/views/$(DESIGN).lef: $(FINAL)/final.odb $(call stamp,views)
	mkdir -p $(@D)
	VIEW_DATABASE=$< VIEW_LIBERTY="$(SLOW_LIB_FILES)" VIEW_LEF_FILE=$@ $(VIEW) 2>&1 | tee $(@D)/lef.log

$(BUILD)/views/$(DESIGN)_%.lib: $(FINAL)/final.odb $(FINAL)/%.spef $(VIEW_SDC)
	mkdir -p $(@D)
	VIEW_DATABASE=$< VIEW_LIBERTY="$(LIB_FILES_$*)" VIEW_PARASITICS=$(FINAL)/$*.spef VIEW_CORNER=$* \
	  VIEW_LIBERTY_FILE=$@ $(VIEW) 2>&1 | tee $(@D)/$*.log

# Views of the layout without fill
$(BUILD)/views_route/$(DESIGN).lef: $(UNFILLED)/final/final.odb $(call stamp,views)
	mkdir -p $(@D)
	VIEW_DATABASE=$< VIEW_LIBERTY="$(SLOW_LIB_FILES)" VIEW_LEF_FILE=$@ $(VIEW) 2>&1 | tee $(@D)/lef.log

$(BUILD)/views_route/$(DESIGN)_%.lib: $(UNFILLED)/final/final.odb $(UNFILLED)/final/%.spef $(VIEW_SDC)
	mkdir -p $(@D)
	VIEW_DATABASE=$< VIEW_LIBERTY="$(LIB_FILES_$*)" VIEW_PARASITICS=$(UNFILLED)/final/$*.spef VIEW_CORNER=$* \
	  VIEW_LIBERTY_FILE=$@ $(VIEW) 2>&1 | tee $(@D)/$*.log

# Early views from the clock tree stage, on placement parasitics
$(BUILD)/views_early/$(DESIGN).lef: $(BUILD)/cts/cts.def $(call stamp,views)
	mkdir -p $(@D)
	VIEW_DATABASE=$(ORFS_RESULTS)/4_cts.odb VIEW_LIBERTY="$(SLOW_LIB_FILES)" VIEW_LEF_FILE=$@ \
	  $(VIEW) 2>&1 | tee $(@D)/lef.log

$(BUILD)/views_early/$(DESIGN)_%.lib: $(BUILD)/cts/cts.def $(VIEW_SDC)
	mkdir -p $(@D)
	VIEW_DATABASE=$(ORFS_RESULTS)/4_cts.odb VIEW_LIBERTY="$(LIB_FILES_$*)" VIEW_CORNER=$* \
	  VIEW_LIBERTY_FILE=$@ $(VIEW) 2>&1 | tee $(@D)/$*.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
include tools/eqcheck/eqcheck.mk
