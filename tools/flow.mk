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
$(BUILD)/synth/$(DESIGN).v: $(VERILOG_FILES) $(wildcard $(RTL_LIBRARY_DIR)/*.sv) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_LEF_FILES="$(LEF_FILES)" \
	  THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(BUILD)/synth/synth.log

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The stock flow runs on the place and route tool from the synthesized
# netlist: its own synthesis is skipped by putting the netlist and the SDC
# in its results folder, and each call runs its steps without date checks.
ORFS_RESULTS = $(BUILD)/orfs/results/$(PLATFORM)/$(DESIGN)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(abspath $(BUILD))/orfs OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS)

LAYOUT_SCRIPTS = $(filter-out %/picture.tcl,$(wildcard flow/$(DESIGN)/*.tcl flow/common/*.tcl))

$(BUILD)/floorplan/floorplan.def: $(BUILD)/synth/$(DESIGN).v $(SDC_FILES) $(DESIGN_CONFIG) $(LAYOUT_SCRIPTS)
	rm -rf $(BUILD)/orfs
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/synth/$(DESIGN).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(BUILD)/place/placed.def: $(BUILD)/floorplan/floorplan.def
	$(ORFS) do-place

$(BUILD)/place/placed.v: $(BUILD)/place/placed.def

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
include tools/eqcheck/eqcheck.mk
