# ----------------------------------------------------------------------------
# meco.mk
# Metal-only ECO of the routed partition in laypnr
# ----------------------------------------------------------------------------
# The edit connects spare cells of the tap-leakage ECO's routed layout, and
# the route step wires only the nets that the edit changed. Each step saves
# its own database, from which the next step starts.
MECO_OUT   ?= build/$(DESIGN)_meco
MECO_START ?= build/$(DESIGN)_eco/final/final.odb
# The refill keeps the nets that the start's fill kept clear.
MECO_CRITICAL ?= build/$(DESIGN)_eco/fill_critical_nets.txt

MECO_DIR     = $(abspath $(MECO_OUT))
MECO_FLOW    = flow/meco
MECO_COMMON  = $(ECO_FLOW)/common.tcl $(ECO_FLOW)/settings.mk $(COMMON)/scan.tcl $(COMMON)/spares.tcl \
               $(COMMON)/timing_report.tcl $(COMMON)/metal_fill.tcl $(DESIGN_CONFIG)
MECO_RUN     = ECO_DIR=$(MECO_DIR) EXPORT_DIR=$(MECO_DIR) $(LAYOUT) -exit
MECO_RESULTS = $(MECO_DIR)/orfs/results/$(PLATFORM)/$(DESIGN)/meco
MECO_FINAL   = $(MECO_DIR)/final

.PHONY: meco meco-route meco-fill meco-finish meco-views
meco:        meco-finish
meco-route:  $(MECO_DIR)/2_route.odb
meco-fill:   $(MECO_DIR)/3_fill.odb
meco-finish: $(MECO_FINAL)/final.gds

meco_stamp = $(MECO_DIR)/stamps/meco_$(1).sha256

define meco_stamp_rule
$(call meco_stamp,$(1)): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(sort $(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "meco $(1): inputs changed"; fi
endef

$(eval $(call meco_stamp_rule,edit,$(MECO_START) $(MECO_FLOW)/edit.tcl $(MECO_COMMON)))
$(eval $(call meco_stamp_rule,route,$(MECO_FLOW)/route.tcl $(MECO_COMMON)))
$(eval $(call meco_stamp_rule,fill,$(FILL_RULES) $(COMMON)/metal_fill.tcl $(MECO_FLOW)/fill.tcl \
  flow/$(DESIGN)/fill.mk $(MECO_CRITICAL)))
$(eval $(call meco_stamp_rule,finish,$(POST_FINAL_REPORT_TCL) $(COMMON)/gds_pins.py $(COMMON)/gds_fill.py \
  $(DESIGN_CONFIG)))
$(eval $(call meco_stamp_rule,views,$(SDC_FILES) $(COMMON)/abstract.tcl))

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# A spare whose pin the router cannot reach past the held wiring (DRT-0073
# and DRT-0074) is set aside in avoid.txt, and the edit is made again
# without it.
MECO_TRIES ?= 6
MECO_SHUT_IN = sed -n 's/.*DRT-007[34]\] No access point for \($(SPARE_PREFIX)[^/]*\)\/.*/\1/p'

$(MECO_DIR)/2_route.odb: $(call meco_stamp,edit) $(call meco_stamp,route)
	@test -f $(MECO_START) || { echo "No start layout $(MECO_START)."; exit 1; }
	mkdir -p $(MECO_DIR)
	rm -f $(MECO_DIR)/avoid.txt
	for try in $$(seq $(MECO_TRIES)); do \
	  MECO_START=$(abspath $(MECO_START)) $(MECO_RUN) $(MECO_FLOW)/edit.tcl 2>&1 | \
	    tee $(MECO_DIR)/1_edit.log || exit 1; \
	  ( time $(MECO_RUN) $(MECO_FLOW)/route.tcl ) 2>&1 | tee $(MECO_DIR)/2_route.log && exit 0; \
	  shut=$$($(MECO_SHUT_IN) $(MECO_DIR)/2_route.log | sort -u); \
	  [ -n "$$shut" ] || exit 1; \
	  for spare in $$shut; do echo "$$spare {no access past the held wiring, edit $$try}" >> $(MECO_DIR)/avoid.txt; done; \
	done; echo "No route after $(MECO_TRIES) edits."; exit 1

# The tiles that the route cleared get their fill again.
$(MECO_DIR)/3_fill.odb: $(MECO_DIR)/2_route.odb $(call meco_stamp,fill)
	FILL_START=$< FILL_RESULT=$@ FILL_TILES=$(MECO_DIR)/fill_tiles.txt FILL_REPORT=$(MECO_DIR)/fill.txt \
	  FILL_BEFORE_DEF=$(MECO_DIR)/fill_before.def FILL_CRITICAL_NETS=$(MECO_CRITICAL) \
	  FILL_WORK=$(MECO_DIR)/fill_rules $(LAYOUT) -exit $(MECO_FLOW)/fill.tcl 2>&1 | tee $(MECO_DIR)/3_fill.log

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# As for the tap-leakage ECO, the filled edit becomes the fill stage of a
# variant of the stock flow, whose final report extracts each corner and
# whose stream merges the GDS.
MECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(MECO_DIR)/orfs FLOW_VARIANT=meco OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(ECO_THREADS) \
  EXPORT_DIR=$(MECO_DIR)

MECO_FINAL_OUTPUTS = $(MECO_FINAL)/final.def $(MECO_FINAL)/final.odb $(MECO_FINAL)/final.v \
                     $(MECO_FINAL)/stream.gds $(VIEW_CORNERS:%=$(MECO_FINAL)/%.spef)

$(MECO_FINAL_OUTPUTS) &: $(MECO_DIR)/3_fill.odb $(call meco_stamp,finish)
	mkdir -p $(MECO_RESULTS) $(MECO_FINAL)
	cp $(MECO_DIR)/3_fill.odb $(MECO_RESULTS)/6_1_fill.odb
	cp $(MECO_DIR)/2_route.sdc $(MECO_RESULTS)/6_1_fill.sdc
	$(MECO_ORFS) do-6_report do-gds
	cp $(MECO_RESULTS)/6_final.odb $(MECO_FINAL)/final.odb
	cp $(MECO_RESULTS)/6_final.v $(MECO_FINAL)/final.v
	cp $(MECO_RESULTS)/6_final.gds $(MECO_FINAL)/stream.gds
	cp $(MECO_RESULTS)/6_final.def $(MECO_FINAL)/final.def

$(MECO_FINAL)/final.gds: $(MECO_FINAL)/final.def
	$(call GDS_FINISH,$(MECO_FINAL)/stream.gds,$@)

# ----------------------------------------------------------------------------
# Timing views and abstract
# ----------------------------------------------------------------------------
MECO_VIEWS    = $(MECO_DIR)/views
MECO_VIEW_SDC = $(MECO_DIR)/views_sdc/$(notdir $(SDC_FILE))
MECO_VIEW     = DESIGN_NAME=$(DESIGN_NAME) VIEW_SDC=$(MECO_VIEW_SDC) $(LAYOUT) -exit $(COMMON)/abstract.tcl

meco-views: $(MECO_VIEWS)/$(DESIGN).lef $(VIEW_CORNERS:%=$(MECO_VIEWS)/$(DESIGN)_%.lib)

$(MECO_VIEW_SDC): $(call meco_stamp,views)
	mkdir -p $(@D)
	for sdc in $(SDC_FILES); do grep -v '^ *set_driving_cell' $$sdc > $(@D)/$$(basename $$sdc); done

$(MECO_VIEWS)/$(DESIGN).lef: $(MECO_FINAL)/final.odb $(call meco_stamp,views)
	mkdir -p $(@D)
	VIEW_DATABASE=$< VIEW_LIBERTY="$(SLOW_LIB_FILES)" VIEW_LEF_FILE=$@ $(MECO_VIEW) 2>&1 | tee $(@D)/lef.log

$(MECO_VIEWS)/$(DESIGN)_%.lib: $(MECO_FINAL)/final.odb $(MECO_FINAL)/%.spef $(MECO_VIEW_SDC)
	mkdir -p $(@D)
	VIEW_DATABASE=$< VIEW_LIBERTY="$(LIB_FILES_$*)" VIEW_PARASITICS=$(MECO_FINAL)/$*.spef VIEW_CORNER=$* \
	  VIEW_LIBERTY_FILE=$@ $(MECO_VIEW) 2>&1 | tee $(@D)/$*.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The routed netlist against the synthesis of the RTL with both patches,
# gate to gate, as for the tap-leakage ECO. Spares that the edit left alone
# load only their tie nets.
MECO_NETLIST     ?= $(MECO_DIR)/synth/$(DESIGN).v
MECO_EQUIVALENCE  = $(MECO_DIR)/equivalence_layout

$(MECO_EQUIVALENCE)/result.txt: MECO_EQUIVALENCE_HOME = $(realpath $(MECO_DIR))/equivalence_layout
$(MECO_EQUIVALENCE)/result.txt: $(MECO_FINAL)/final.v $(MECO_NETLIST) tools/eqcheck/gates.yaml.in \
                                tools/eqcheck/remove_ports.py
	@test -d "$(realpath $(MECO_DIR))" || { echo "No metal-only ECO folder $(MECO_DIR)."; exit 1; }
	rm -rf $(MECO_EQUIVALENCE_HOME)
	mkdir -p $(MECO_EQUIVALENCE_HOME)/in
	$(PYTHON) tools/eqcheck/remove_ports.py $(MECO_NETLIST) $(MECO_EQUIVALENCE_HOME)/in/golden.v scan_out
	$(PYTHON) tools/eqcheck/remove_ports.py $< $(MECO_EQUIVALENCE_HOME)/in/netlist.v scan_out
	echo '/* none: the SRAMs are library cells, compared at their pins */' > $(MECO_EQUIVALENCE_HOME)/in/boxes.txt
	cp $(SLOW_LIB_FILES) $(MECO_EQUIVALENCE_HOME)/in/
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@THREADS@|$(ECO_THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIB_FILES),'in/$(notdir $(lib))',)|" \
	  -e "s|@CLOCKS@|$(foreach clock,$(EQUIVALENCE_CLOCKS),'$(clock)',)|" \
	  -e 's|@CONTROL_RULE@|$(EQUIVALENCE_CONTROL_RULE)|' -e 's|,\]|]|' \
	  tools/eqcheck/gates.yaml.in > $(MECO_EQUIVALENCE_HOME)/job.yaml
	cd $(MECO_EQUIVALENCE_HOME) && $(EQUIVALENCE) --config job.yaml | tee result.txt

.PHONY: meco-equivalence-layout
meco-equivalence-layout: $(MECO_EQUIVALENCE)/result.txt
