# ----------------------------------------------------------------------------
# top.mk
# Top-level additions to the partition's stages
# ----------------------------------------------------------------------------
# The top runs the partition's stages with DESIGN=combiner. Its own hooks
# join their stages' stamps here, and the stream of the top leaves the
# partition's cell empty until the partition has its GDS.
ifeq ($(DESIGN),combiner)

$(eval $(call stamp_rule,top_synth,$(ADDITIONAL_LEFS) $(SLOW_LIB_FILES)))
$(eval $(call stamp_rule,top_floorplan,$(POST_MACRO_PLACE_TCL) $(IO_CONSTRAINTS) \
  $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES)))
$(eval $(call stamp_rule,top_grt,$(FASTROUTE_TCL) $(COMMON)/global_route.tcl))

$(BUILD)/synth/$(DESIGN).v: $(call stamp,top_synth) | branch-views
$(BUILD)/floorplan/floorplan.def: $(call stamp,top_floorplan)
$(BUILD)/grt/timing.txt: $(call stamp,top_grt)

# The partition is synthesized as its timing view, never from its RTL.
.PHONY: branch-views
branch-views:
	@test -f $(BRANCH_VIEWS)/branch.lef -a -f $(BRANCH_VIEWS)/branch_slow.lib || \
	  { echo "No partition views in $(BRANCH_VIEWS): run the partition's flow first."; exit 1; }

ifeq ($(ADDITIONAL_GDS),)
ORFS += GDS_ALLOW_EMPTY=branch
endif

# ----------------------------------------------------------------------------
# Picture of the units in the strip
# ----------------------------------------------------------------------------
.PHONY: top-units
top-units: $(FINAL)/units.png

$(FINAL)/units.png: $(FINAL)/final.def flow/combiner/units_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ LEF_FILES="$(LEF_FILES)" \
	  $(OPENROAD) -gui -no_init flow/combiner/units_picture.tcl

# ----------------------------------------------------------------------------
# Sign-off timing of the routed layout
# ----------------------------------------------------------------------------
.PHONY: top-timing
top-timing: $(FINAL)/final.def
	signoff run signoff/combiner.toml --only slack,electrical --out $(BUILD)/so_timing

endif
