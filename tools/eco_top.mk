# ----------------------------------------------------------------------------
# eco_top.mk
# The top's files after the partition's ECO
# ----------------------------------------------------------------------------
# The top keeps its signed-off layout: its database, netlist and parasitics
# are copied, and its stream is merged again by the stock flow's KLayout
# step, with the ECO partition's abstract and stream in place of the frozen
# ones. Run with DESIGN=combiner and BRANCH_BUILD set to the ECO partition.
# It reads the top's final files as they stand and never rebuilds them.
ifeq ($(DESIGN),combiner)

ECO_TOP_OUT     ?= build/combiner_eco
ECO_TOP_FINAL    = $(ECO_TOP_OUT)/final
ECO_TOP_RESULTS  = $(ECO_TOP_OUT)/orfs/results/$(PLATFORM)/$(DESIGN)/base
ECO_TOP_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(abspath $(ECO_TOP_OUT))/orfs OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS)
ECO_TOP_COPIES   = final.def final.odb final.v $(VIEW_CORNERS:%=%.spef)

.PHONY: eco-top
eco-top:
	@test "$(abspath $(BRANCH_BUILD))" != "$(abspath build/branch)" || \
	  { echo "eco-top: BRANCH_BUILD names the frozen partition."; exit 1; }
	@for file in $(addprefix $(FINAL)/,$(ECO_TOP_COPIES)) $(BUILD)/views_sdc/flow.sdc \
	  $(BRANCH_VIEWS)/branch.lef $(BRANCH_BUILD)/final/final.gds; do \
	  test -f $$file || { echo "eco-top: $$file is missing."; exit 1; }; done
	rm -rf $(ECO_TOP_OUT)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_FINAL) $(ECO_TOP_OUT)/orfs/logs/$(PLATFORM)/$(DESIGN)/base
	cp $(addprefix $(FINAL)/,$(ECO_TOP_COPIES)) $(ECO_TOP_FINAL)/
	cp -r $(BUILD)/views_sdc $(ECO_TOP_OUT)/views_sdc
	cp $(FINAL)/final.def $(ECO_TOP_RESULTS)/6_final.def
	$(ECO_TOP_ORFS) do-gds
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_FINAL)/stream.gds
	$(call GDS_FINISH,$(ECO_TOP_FINAL)/stream.gds,$(ECO_TOP_FINAL)/final.gds)

endif
