# ----------------------------------------------------------------------------
# eco.mk
# Layout ECO of a routed partition in laypnr
# ----------------------------------------------------------------------------
# The ECO brings the changed cones of a new netlist into a routed layout.
# Each step saves its own database, from which the next step starts.
include flow/eco/settings.mk

ECO_OUT           ?= build/$(DESIGN)_eco
ECO_START         ?= $(BUILD)/final/final.odb
ECO_START_NETLIST ?= $(basename $(ECO_START)).v
ECO_NETLIST       ?= $(ECO_OUT)/synth/$(DESIGN).v

ECO_DIR     = $(abspath $(ECO_OUT))
ECO_FLOW    = flow/eco
ECO_COMMON  = tools/eco_repair.tcl $(ECO_FLOW)/common.tcl $(ECO_FLOW)/settings.mk $(COMMON)/scan.tcl $(COMMON)/spares.tcl \
              $(COMMON)/timing_report.tcl $(COMMON)/metal_fill.tcl $(DESIGN_CONFIG)
ECO_RUN     = ECO_DIR=$(ECO_DIR) EXPORT_DIR=$(ECO_DIR) ECO_REPAIR_HOOK=$(abspath tools/eco_repair.tcl) \
              $(LAYOUT) -exit
ECO_RESULTS = $(ECO_DIR)/orfs/results/$(PLATFORM)/$(DESIGN)/eco
ECO_FINAL   = $(ECO_DIR)/final

.PHONY: eco eco-patch eco-netlist eco-place eco-repair eco-route eco-fill eco-finish eco-views eco-frozen
eco:         eco-finish
eco-patch:   $(ECO_DIR)/patch.txt
eco-netlist: $(ECO_DIR)/1_netlist.odb
eco-place:   $(ECO_DIR)/2_place.odb
eco-repair:  $(ECO_DIR)/3_repair.odb
eco-route:   $(ECO_DIR)/4_route.odb
eco-fill:    $(ECO_DIR)/5_fill.odb
eco-finish:  $(ECO_FINAL)/final.gds

# ----------------------------------------------------------------------------
# Step inputs
# ----------------------------------------------------------------------------
# As the stages of the flow, each step is done again when the contents of
# its sources change. Its stamp lies in the output folder.
eco_stamp = $(ECO_DIR)/stamps/eco_$(1).sha256

define eco_stamp_rule
$(call eco_stamp,$(1)): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(sort $(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

$(eval $(call eco_stamp_rule,patch,$(ECO_NETLIST) $(ECO_START_NETLIST) $(ECO_FLOW)/cones.py \
  $(ECO_FLOW)/settings.mk))
$(eval $(call eco_stamp_rule,netlist,$(ECO_START) $(ECO_FLOW)/netlist.tcl $(ECO_COMMON)))
$(eval $(call eco_stamp_rule,place,$(ECO_FLOW)/place.tcl $(ECO_COMMON)))
$(eval $(call eco_stamp_rule,repair,$(ECO_FLOW)/repair.tcl $(ECO_COMMON) $(SDC_FILES) \
  $(FASTROUTE_TCL) $(PRE_GLOBAL_ROUTE_TCL)))
$(eval $(call eco_stamp_rule,route,$(ECO_FLOW)/route.tcl $(ECO_COMMON) $(COMMON)/fill.tcl))
$(eval $(call eco_stamp_rule,fill,$(FILL_RULES) $(COMMON)/metal_fill.tcl $(COMMON)/fill_stage.tcl \
  flow/$(DESIGN)/fill.mk $(SDC_FILES)))
$(eval $(call eco_stamp_rule,finish,$(POST_FINAL_REPORT_TCL) $(COMMON)/gds_pins.py $(COMMON)/gds_fill.py \
  $(DESIGN_CONFIG)))

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
$(ECO_DIR)/patch.txt: $(call eco_stamp,patch)
	$(PYTHON) $(ECO_FLOW)/cones.py --netlist $(ECO_NETLIST) --start $(ECO_START_NETLIST) \
	  $(addprefix --liberty ,$(SLOW_LIB_FILES)) $(addprefix --lef ,$(LEF_FILES)) \
	  $(foreach endpoint,$(ECO_ENDPOINTS),--endpoint '$(endpoint)') \
	  --patch $@ --report $(ECO_DIR)/cones.txt

$(ECO_DIR)/1_netlist.odb: $(ECO_DIR)/patch.txt $(call eco_stamp,netlist)
	ECO_START=$(abspath $(ECO_START)) ECO_PATCH=$< $(ECO_RUN) $(ECO_FLOW)/netlist.tcl 2>&1 | \
	  tee $(ECO_DIR)/1_netlist.log

$(ECO_DIR)/2_place.odb: $(ECO_DIR)/1_netlist.odb $(call eco_stamp,place)
	$(ECO_RUN) $(ECO_FLOW)/place.tcl 2>&1 | tee $(ECO_DIR)/2_place.log

$(ECO_DIR)/3_repair.odb: $(ECO_DIR)/2_place.odb $(call eco_stamp,repair)
	$(ECO_RUN) $(ECO_FLOW)/repair.tcl 2>&1 | tee $(ECO_DIR)/3_repair.log

$(ECO_DIR)/4_route.odb: $(ECO_DIR)/3_repair.odb $(call eco_stamp,route)
	$(ECO_RUN) $(ECO_FLOW)/route.tcl 2>&1 | tee $(ECO_DIR)/4_route.log

# The whole partition is filled again, with the same tiles and rules.
$(ECO_DIR)/5_fill.odb: $(ECO_DIR)/4_route.odb $(call eco_stamp,fill)
	FILL_START=$< FILL_RESULT=$@ FILL_REPORT=$(ECO_DIR)/fill.txt FILL_WORK=$(ECO_DIR)/fill_rules \
	  FILL_BEFORE_DEF=$(ECO_DIR)/fill_before.def FILL_CRITICAL_NETS=$(ECO_DIR)/fill_critical_nets.txt \
	  $(LAYOUT) -exit $(COMMON)/fill_stage.tcl 2>&1 | tee $(ECO_DIR)/5_fill.log

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# The filled ECO becomes the fill stage of its own variant of the stock
# flow, whose final report extracts each corner and whose stream merges the
# GDS, as for the partition's own layout.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(ECO_DIR)/orfs FLOW_VARIANT=eco OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(ECO_THREADS) \
  EXPORT_DIR=$(ECO_DIR)

# The finish writes every final file at once.
ECO_FINAL_OUTPUTS = $(ECO_FINAL)/final.def $(ECO_FINAL)/final.odb $(ECO_FINAL)/final.v \
                    $(ECO_FINAL)/stream.gds $(VIEW_CORNERS:%=$(ECO_FINAL)/%.spef)

$(ECO_FINAL_OUTPUTS) &: $(ECO_DIR)/5_fill.odb $(call eco_stamp,finish)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(ECO_DIR)/5_fill.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_DIR)/4_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/final.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/stream.gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/final.def


$(ECO_FINAL)/final.gds: $(ECO_FINAL)/final.def
	$(call GDS_FINISH,$(ECO_FINAL)/stream.gds,$@)

# ----------------------------------------------------------------------------
# Timing views, abstract and sign-off list
# ----------------------------------------------------------------------------
# As for the partition's own layout, each corner's view is written in a
# session of its own, from constraints without driving cells on the inputs.
ECO_VIEWS    = $(ECO_DIR)/views
ECO_VIEW_SDC = $(ECO_DIR)/views_sdc/$(notdir $(SDC_FILE))
ECO_VIEW     = DESIGN_NAME=$(DESIGN_NAME) VIEW_SDC=$(ECO_VIEW_SDC) $(LAYOUT) -exit $(COMMON)/abstract.tcl

$(eval $(call eco_stamp_rule,views,$(SDC_FILES) $(COMMON)/abstract.tcl))

eco-views: $(ECO_VIEWS)/$(DESIGN).lef $(VIEW_CORNERS:%=$(ECO_VIEWS)/$(DESIGN)_%.lib)

$(ECO_VIEW_SDC): $(call eco_stamp,views)
	mkdir -p $(@D)
	for sdc in $(SDC_FILES); do grep -v '^ *set_driving_cell' $$sdc > $(@D)/$$(basename $$sdc); done

$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_FINAL)/final.odb $(call eco_stamp,views)
	mkdir -p $(@D)
	VIEW_DATABASE=$< VIEW_LIBERTY="$(SLOW_LIB_FILES)" VIEW_LEF_FILE=$@ $(ECO_VIEW) 2>&1 | tee $(@D)/lef.log

$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO_FINAL)/final.odb $(ECO_FINAL)/%.spef $(ECO_VIEW_SDC)
	mkdir -p $(@D)
	VIEW_DATABASE=$< VIEW_LIBERTY="$(LIB_FILES_$*)" VIEW_PARASITICS=$(ECO_FINAL)/$*.spef VIEW_CORNER=$* \
	  VIEW_LIBERTY_FILE=$@ $(ECO_VIEW) 2>&1 | tee $(@D)/$*.log

# The start cells that the ECO removed or moved, for the [frozen] check of
# the ECO's sign-off, which includes the list from the project
eco-frozen: $(ECO_DIR)/4_route.odb
	cp $(ECO_DIR)/frozen.toml signoff/$(DESIGN)_eco.frozen.toml

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The ECO's netlist holds cones of two syntheses, so no one synthesis's
# stages guide a proof against the patched RTL. The chain is proved in two
# steps instead: the patched RTL against the ECO's synthesis netlist, by the
# flow's own job with that synthesis's stages (equivalence_synth, run from
# the ECO's synthesis folder), and that netlist against the routed ECO
# netlist, gate to gate (eco-equivalence-layout). The real folder is looked
# up when the job starts, since eqcheck refuses paths through a symbolic
# link.
ECO_EQUIVALENCE = $(ECO_DIR)/equivalence_layout

$(ECO_EQUIVALENCE)/result.txt: ECO_EQUIVALENCE_HOME = $(realpath $(ECO_DIR))/equivalence_layout
$(ECO_EQUIVALENCE)/result.txt: $(ECO_FINAL)/final.v $(ECO_NETLIST) tools/eqcheck/gates.yaml.in \
                               tools/eqcheck/remove_ports.py
	@test -d "$(realpath $(ECO_DIR))" || { echo "No ECO folder $(ECO_DIR)."; exit 1; }
	rm -rf $(ECO_EQUIVALENCE_HOME)
	mkdir -p $(ECO_EQUIVALENCE_HOME)/in
	$(PYTHON) tools/eqcheck/remove_ports.py $(ECO_NETLIST) $(ECO_EQUIVALENCE_HOME)/in/golden.v scan_out
	$(PYTHON) tools/eqcheck/remove_ports.py $< $(ECO_EQUIVALENCE_HOME)/in/netlist.v scan_out
	echo '/* none: the SRAMs are library cells, compared at their pins */' > $(ECO_EQUIVALENCE_HOME)/in/boxes.txt
	cp $(SLOW_LIB_FILES) $(ECO_EQUIVALENCE_HOME)/in/
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@THREADS@|$(ECO_THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIB_FILES),'in/$(notdir $(lib))',)|" \
	  -e "s|@CLOCKS@|$(foreach clock,$(EQUIVALENCE_CLOCKS),'$(clock)',)|" \
	  -e 's|@CONTROL_RULE@|$(EQUIVALENCE_CONTROL_RULE)|' -e 's|,\]|]|' \
	  tools/eqcheck/gates.yaml.in > $(ECO_EQUIVALENCE_HOME)/job.yaml
	cd $(ECO_EQUIVALENCE_HOME) && $(EQUIVALENCE) --config job.yaml | tee result.txt

.PHONY: eco-equivalence-layout
eco-equivalence-layout: $(ECO_EQUIVALENCE)/result.txt

# The ECO's partition with the FIR held as a box, from the patched source.
# The two jobs prove the hierarchical netlist of equivalence_boxed, which is
# not the ECO's flat synthesis netlist.
.PHONY: eco-equivalence-boxed
eco-equivalence-boxed:
	$(MAKE) $(ECO_SYNTH) EQUIVALENCE_BUDGET=1200 equivalence_boxed
