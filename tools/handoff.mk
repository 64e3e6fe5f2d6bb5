# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels, before and after the ECOs, and at the
# 150 MHz grade
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

HANDOFF_OUT     ?= build/handoff
HANDOFF_THREADS ?= $(or $(THREADS),4)
HANDOFF_LEVELS  ?= branch combiner branch_eco combiner_eco branch_meco combiner_meco branch_150 combiner_150
HANDOFF_CORNERS  = slow typ fast
HANDOFF_MODES    = func shift

.PHONY: handoff
handoff:

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# A level's folder holds final/ and, for the partition, views/. The top's
# also holds views_sdc/, whose flow.sdc its timing views are written with.
# The design is the level's name up to its first underscore.
HANDOFF_BUILD_branch       ?= build/branch
HANDOFF_BUILD_combiner     ?= build/combiner
HANDOFF_BUILD_branch_eco   ?= build/branch_eco
HANDOFF_BUILD_combiner_eco ?= build/combiner_eco
HANDOFF_BUILD_branch_meco   ?= build/branch_meco
HANDOFF_BUILD_combiner_meco ?= build/combiner_meco
HANDOFF_BUILD_branch_150    ?= build/branch_150
HANDOFF_BUILD_combiner_150  ?= build/combiner_150

# Partition level below each top level
HANDOFF_PARTITION_combiner     ?= branch
HANDOFF_PARTITION_combiner_eco ?= branch_eco
HANDOFF_PARTITION_combiner_meco ?= branch_meco
HANDOFF_PARTITION_combiner_150  ?= branch_150

# Each level's mode SDC, the design's by default; the 150 MHz grade times
# its function with its own (clocks.sdc and ports.sdc stay the design's).
HANDOFF_SDC_branch_150_func   ?= constraints/branch_150/func.sdc
HANDOFF_SDC_combiner_150_func ?= constraints/combiner_150/func.sdc
handoff_mode_sdc = $(or $(HANDOFF_SDC_$(1)_$(2)),$(handoff_constraints_$(1))/$(2).sdc)

HANDOFF_TOP = combiner

# ----------------------------------------------------------------------------
# Tools and scripts
# ----------------------------------------------------------------------------
# The views are written by the place and route tool, which reads its own
# database. The budgets are resolved by OpenROAD, as sign-off resolves them,
# because the place and route tool's copy of the helper picks another
# register near the mean.
HANDOFF_LAYOUT   ?= /usr/local/bin/laypnr
HANDOFF_OPENROAD ?= openroad
HANDOFF_PYTHON   ?= python3

HANDOFF_SDC_TCL  = flow/handoff/sdc.tcl
HANDOFF_COLLECT  = flow/handoff/collect.py
HANDOFF_ABSTRACT = flow/common/abstract.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

HANDOFF_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_SRAM          = RM_IHPSG13_2P_256x16_c2_bm_bist

HANDOFF_CELL_CORNER_slow = slow_1p08V_125C
HANDOFF_CELL_CORNER_typ  = typ_1p20V_25C
HANDOFF_CELL_CORNER_fast = fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow = slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ  = typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast = fast_1p32V_m55C

HANDOFF_CELL_LEFS = $(HANDOFF_PLATFORM_DIR)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM_DIR)/lef/sg13g2_stdcell.lef
HANDOFF_SRAM_LEF  = $(HANDOFF_SRAM_DIR)/lef/$(HANDOFF_SRAM).lef

handoff_cell_liberty = $(HANDOFF_PLATFORM_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(1)).lib
handoff_sram_liberty = $(HANDOFF_SRAM_DIR)/lib/$(HANDOFF_SRAM)_$(HANDOFF_SRAM_CORNER_$(1)).lib

# ----------------------------------------------------------------------------
# Names of each level
# ----------------------------------------------------------------------------
HANDOFF_ALL_LEVELS = $(sort $(HANDOFF_LEVELS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_PARTITION_$(level))))
HANDOFF_TOP_LEVELS = $(filter $(HANDOFF_TOP) $(HANDOFF_TOP)_%,$(HANDOFF_ALL_LEVELS))
HANDOFF_PARTITION_LEVELS = $(filter-out $(HANDOFF_TOP_LEVELS),$(HANDOFF_ALL_LEVELS))

define handoff_names
ifeq ($(HANDOFF_BUILD_$(1)),)
$$(error No build folder for level $(1): set HANDOFF_BUILD_$(1))
endif
handoff_design_$(1)      := $(firstword $(subst _, ,$(1)))
handoff_dir_$(1)         := $(HANDOFF_OUT)/$(1)
handoff_work_$(1)        := $(HANDOFF_OUT)/work/$(1)
handoff_final_$(1)       := $(HANDOFF_BUILD_$(1))/final
handoff_constraints_$(1) := constraints/$(firstword $(subst _, ,$(1)))
handoff_stamp_$(1)       := $(HANDOFF_OUT)/work/$(1)/sources.sha256
endef

define handoff_partition_names
HANDOFF_VIEWS_$(1) ?= $(HANDOFF_BUILD_$(1))/views
handoff_lefs_$(1)  := $(HANDOFF_CELL_LEFS) $(HANDOFF_SRAM_LEF)
handoff_libs_$(1)   = $$(call handoff_cell_liberty,$$(1)) $$(call handoff_sram_liberty,$$(1))
handoff_sources_$(1) = final=$(handoff_final_$(1)) views=$$(HANDOFF_VIEWS_$(1)) \
  constraints=$(handoff_constraints_$(1))
endef

# The top reads its partition level's hand-off abstract and views.
define handoff_top_names
HANDOFF_VIEW_SDC_$(1) ?= $(HANDOFF_BUILD_$(1))/views_sdc/flow.sdc
handoff_below_$(1)    := $(handoff_dir_$(HANDOFF_PARTITION_$(1)))/$(handoff_design_$(HANDOFF_PARTITION_$(1)))
handoff_lefs_$(1)     := $(HANDOFF_CELL_LEFS) $$(handoff_below_$(1)).lef
handoff_libs_$(1)      = $$(call handoff_cell_liberty,$$(1)) $$(handoff_below_$(1))_$$(1).lib
handoff_sources_$(1)   = final=$(handoff_final_$(1)) view_sdc=$$(HANDOFF_VIEW_SDC_$(1)) \
  partition=$(handoff_dir_$(HANDOFF_PARTITION_$(1))) constraints=$(handoff_constraints_$(1))
endef

$(foreach level,$(HANDOFF_ALL_LEVELS),$(eval $(call handoff_names,$(level))))
$(foreach level,$(HANDOFF_PARTITION_LEVELS),$(eval $(call handoff_partition_names,$(level))))
$(foreach level,$(HANDOFF_TOP_LEVELS),$(eval $(call handoff_top_names,$(level))))

# ----------------------------------------------------------------------------
# Files of every level
# ----------------------------------------------------------------------------
define handoff_files
$(handoff_dir_$(1))/$(handoff_design_$(1)).gds: $(handoff_final_$(1))/final.gds $(handoff_stamp_$(1))
	mkdir -p $$(@D)
	cp $$< $$@

$(handoff_dir_$(1))/$(handoff_design_$(1)).v: $(handoff_final_$(1))/final.v $(handoff_stamp_$(1))
	mkdir -p $$(@D)
	cp $$< $$@

$(patsubst %,$(handoff_dir_$(1))/$(handoff_design_$(1))_%.spef,$(HANDOFF_CORNERS)): \
  $(handoff_dir_$(1))/$(handoff_design_$(1))_%.spef: $(handoff_final_$(1))/%.spef $(handoff_stamp_$(1))
	mkdir -p $$(@D)
	cp $$< $$@

handoff_inputs_$(1) += $(addprefix $(handoff_final_$(1))/,final.gds final.v final.def $(HANDOFF_CORNERS:=.spef))
endef

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The partition's abstract and timing views are those of its own flow, and
# a view older than the layout stops the run.
define handoff_partition_views
$(handoff_dir_$(1))/$(handoff_design_$(1)).lef \
  $(patsubst %,$(handoff_dir_$(1))/$(handoff_design_$(1))_%.lib,$(HANDOFF_CORNERS)): \
  $(handoff_dir_$(1))/%: $(HANDOFF_VIEWS_$(1))/% $(handoff_final_$(1))/final.odb $(handoff_stamp_$(1))
	@if [ $(handoff_final_$(1))/final.odb -nt $$< ]; then \
	  echo "handoff: $$< is older than $(handoff_final_$(1))/final.odb. Write the views again." >&2; \
	  exit 1; \
	fi
	mkdir -p $$(@D)
	cp $$< $$@

handoff_inputs_$(1) += $(handoff_final_$(1))/final.odb $(HANDOFF_VIEWS_$(1))/$(handoff_design_$(1)).lef \
  $(patsubst %,$(HANDOFF_VIEWS_$(1))/$(handoff_design_$(1))_%.lib,$(HANDOFF_CORNERS))
endef

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# One session for each corner, with that corner's cell library and the
# partition's view of the same corner.
define handoff_top_views
$(handoff_dir_$(1))/$(handoff_design_$(1)).lef: $(handoff_final_$(1))/final.odb \
  $(handoff_below_$(1))_slow.lib $(HANDOFF_ABSTRACT) $(handoff_stamp_$(1))
	mkdir -p $$(@D) $(handoff_work_$(1))
	DESIGN_NAME=$(handoff_design_$(1)) VIEW_DATABASE=$(handoff_final_$(1))/final.odb \
	  VIEW_LIBERTY="$(call handoff_libs_$(1),slow)" VIEW_LEF_FILE=$$@ \
	  $(HANDOFF_LAYOUT) -threads $(HANDOFF_THREADS) -exit $(HANDOFF_ABSTRACT) \
	  > $(handoff_work_$(1))/lef.log 2>&1 || { tail -20 $(handoff_work_$(1))/lef.log; exit 1; }

$(patsubst %,$(handoff_dir_$(1))/$(handoff_design_$(1))_%.lib,$(HANDOFF_CORNERS)): \
  $(handoff_dir_$(1))/$(handoff_design_$(1))_%.lib: $(handoff_final_$(1))/final.odb \
  $(handoff_final_$(1))/%.spef $(handoff_below_$(1))_%.lib $(HANDOFF_VIEW_SDC_$(1)) \
  $(dir $(HANDOFF_VIEW_SDC_$(1)))clocks.sdc $(dir $(HANDOFF_VIEW_SDC_$(1)))ports.sdc $(HANDOFF_ABSTRACT) \
  $(handoff_stamp_$(1))
	mkdir -p $$(@D) $(handoff_work_$(1))
	DESIGN_NAME=$(handoff_design_$(1)) VIEW_SDC=$(abspath $(HANDOFF_VIEW_SDC_$(1))) \
	  VIEW_DATABASE=$(handoff_final_$(1))/final.odb VIEW_LIBERTY="$$(call handoff_libs_$(1),$$*)" \
	  VIEW_PARASITICS=$(handoff_final_$(1))/$$*.spef VIEW_CORNER=$$* VIEW_LIBERTY_FILE=$$@ \
	  $(HANDOFF_LAYOUT) -threads $(HANDOFF_THREADS) -exit $(HANDOFF_ABSTRACT) \
	  > $(handoff_work_$(1))/$$*.log 2>&1 || { tail -20 $(handoff_work_$(1))/$$*.log; exit 1; }

handoff_inputs_$(1) += $(handoff_final_$(1))/final.odb $(HANDOFF_VIEW_SDC_$(1)) \
  $(dir $(HANDOFF_VIEW_SDC_$(1)))clocks.sdc $(dir $(HANDOFF_VIEW_SDC_$(1)))ports.sdc
endef

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
# The sign-off mode is read on the routed layout at one corner and written
# with its port budgets resolved. The hand-off file is read back in a fresh
# session, whose timing report must match that of the mode.
define handoff_session
$(handoff_work_$(1))/$(2)_$(3).sdc: $(handoff_final_$(1))/final.def $(handoff_final_$(1))/$(3).spef \
  $(call handoff_mode_sdc,$(1),$(2)) $(addprefix $(handoff_constraints_$(1))/,clocks.sdc ports.sdc) \
  $(handoff_lefs_$(1)) $(call handoff_libs_$(1),$(3)) $(HANDOFF_SDC_TCL) $(handoff_stamp_$(1))
	mkdir -p $(handoff_work_$(1))
	HANDOFF_STEP=resolve HANDOFF_LEF="$(handoff_lefs_$(1))" HANDOFF_LIBERTY="$(call handoff_libs_$(1),$(3))" \
	  HANDOFF_DEF=$(handoff_final_$(1))/final.def HANDOFF_SPEF=$(handoff_final_$(1))/$(3).spef \
	  HANDOFF_SDC_IN=$(call handoff_mode_sdc,$(1),$(2)) HANDOFF_SDC_OUT=$$@ \
	  HANDOFF_ARRIVAL=$(handoff_work_$(1))/$(2)_$(3).arrival HANDOFF_PORTS=$(handoff_work_$(1))/$(2)_$(3).ports \
	  HANDOFF_REPORT=$(handoff_work_$(1))/$(2)_$(3).resolve.rpt \
	  $(HANDOFF_OPENROAD) -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SDC_TCL) \
	  > $(handoff_work_$(1))/$(2)_$(3).resolve.log 2>&1 || \
	  { tail -20 $(handoff_work_$(1))/$(2)_$(3).resolve.log; exit 1; }

$(addprefix $(handoff_work_$(1))/$(2)_$(3),.arrival .ports .resolve.rpt): $(handoff_work_$(1))/$(2)_$(3).sdc

$(handoff_work_$(1))/$(2)_$(3).readback.rpt: $(handoff_work_$(1))/$(2).published \
  $(handoff_work_$(1))/$(2)_$(3).resolve.rpt $(handoff_final_$(1))/final.def $(handoff_final_$(1))/$(3).spef \
  $(handoff_lefs_$(1)) $(call handoff_libs_$(1),$(3)) $(HANDOFF_SDC_TCL)
	HANDOFF_STEP=readback HANDOFF_LEF="$(handoff_lefs_$(1))" HANDOFF_LIBERTY="$(call handoff_libs_$(1),$(3))" \
	  HANDOFF_DEF=$(handoff_final_$(1))/final.def HANDOFF_SPEF=$(handoff_final_$(1))/$(3).spef \
	  HANDOFF_SDC_IN=$$$$(sed -n 's/^$(3)\t//p' $(handoff_work_$(1))/$(2).published) HANDOFF_REPORT=$$@.new \
	  $(HANDOFF_OPENROAD) -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SDC_TCL) \
	  > $(handoff_work_$(1))/$(2)_$(3).readback.log 2>&1 || \
	  { tail -20 $(handoff_work_$(1))/$(2)_$(3).readback.log; exit 1; }
	# Endpoints of equal slack may come in either order, so the lines are
	# compared sorted.
	sort $(handoff_work_$(1))/$(2)_$(3).resolve.rpt > $(handoff_work_$(1))/$(2)_$(3).resolve.sorted
	sort $$@.new > $(handoff_work_$(1))/$(2)_$(3).readback.sorted
	diff $(handoff_work_$(1))/$(2)_$(3).resolve.sorted $(handoff_work_$(1))/$(2)_$(3).readback.sorted \
	  > $(handoff_work_$(1))/$(2)_$(3).readback.diff || \
	  { head -20 $(handoff_work_$(1))/$(2)_$(3).readback.diff; \
	    echo "handoff: the hand-off SDC of $(1) times differently from mode $(2) at $(3)." >&2; exit 1; }
	mv $$@.new $$@
endef

# One file for every corner, or one for each where the helper's register
# differs by corner
define handoff_mode
$(handoff_work_$(1))/$(2).published: $(patsubst %,$(handoff_work_$(1))/$(2)_%.sdc,$(HANDOFF_CORNERS)) \
  $(HANDOFF_COLLECT)
	$(HANDOFF_PYTHON) $(HANDOFF_COLLECT) sdc --design $(handoff_design_$(1)) --mode $(2) \
	  --corners $(HANDOFF_CORNERS) --work $(handoff_work_$(1)) --out $(handoff_dir_$(1)) \
	  --source $(call handoff_mode_sdc,$(1),$(2)) --layout $(handoff_final_$(1))/final.def

handoff_inputs_$(1) += $(call handoff_mode_sdc,$(1),$(2)) $(addprefix $(handoff_constraints_$(1))/,clocks.sdc ports.sdc)
endef

# ----------------------------------------------------------------------------
# Budget and manifest
# ----------------------------------------------------------------------------
define handoff_budget
$(handoff_dir_$(1))/$(handoff_design_$(1))_budget.csv: $(HANDOFF_COLLECT) \
  $(foreach mode,$(HANDOFF_MODES),$(patsubst %,$(handoff_work_$(1))/$(mode)_%.sdc,$(HANDOFF_CORNERS)))
	$(HANDOFF_PYTHON) $(HANDOFF_COLLECT) budget --design $(handoff_design_$(1)) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) --work $(handoff_work_$(1)) --out $$@ \
	  --layout $(handoff_final_$(1))/final.def
endef

handoff_outputs = $(addprefix $(handoff_dir_$(1))/$(handoff_design_$(1)), .gds .lef .v \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) \
  $(if $(filter $(HANDOFF_PARTITION_LEVELS),$(1)),_budget.csv)) \
  $(foreach mode,$(HANDOFF_MODES),$(handoff_work_$(1))/$(mode).published \
  $(HANDOFF_CORNERS:%=$(handoff_work_$(1))/$(mode)_%.readback.rpt))

define handoff_manifest
$(handoff_dir_$(1))/manifest.txt: $(call handoff_outputs,$(1)) $(HANDOFF_COLLECT)
	$(HANDOFF_PYTHON) $(HANDOFF_COLLECT) manifest --level $(1) --design $(handoff_design_$(1)) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --folder $(handoff_dir_$(1)) \
	  $(foreach source,$(handoff_sources_$(1)),--source "$(subst =, ,$(source))")

handoff: $(handoff_dir_$(1))/manifest.txt
endef

# ----------------------------------------------------------------------------
# Rules of each level
# ----------------------------------------------------------------------------
$(foreach level,$(HANDOFF_ALL_LEVELS),$(eval $(call handoff_files,$(level))))
$(foreach level,$(HANDOFF_PARTITION_LEVELS),$(eval $(call handoff_partition_views,$(level))))
$(foreach level,$(HANDOFF_PARTITION_LEVELS),$(eval $(call handoff_budget,$(level))))
$(foreach level,$(HANDOFF_TOP_LEVELS),$(eval $(call handoff_top_views,$(level))))
$(foreach level,$(HANDOFF_ALL_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))
$(foreach level,$(HANDOFF_ALL_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_session,$(level),$(mode),$(corner))))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_manifest,$(level))))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Each level's outputs also depend on a stamp with the hashes of its sources,
# so that they are written again when a level's folder is pointed elsewhere
# or a source is replaced by an older file. A missing source stops the run
# before its stamp.
HANDOFF_COMMON_INPUTS = $(HANDOFF_SDC_TCL) $(HANDOFF_COLLECT) $(HANDOFF_ABSTRACT) $(HANDOFF_CELL_LEFS) \
  $(HANDOFF_SRAM_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_cell_liberty,$(corner)) \
  $(call handoff_sram_liberty,$(corner)))

define handoff_stamp
$(handoff_stamp_$(1)): $(sort $(handoff_inputs_$(1)) $(HANDOFF_COMMON_INPUTS)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(sort $(handoff_inputs_$(1)) $(HANDOFF_COMMON_INPUTS)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff: sources of $(1) changed"; fi
endef

$(foreach level,$(HANDOFF_ALL_LEVELS),$(eval $(call handoff_stamp,$(level))))

$(sort $(HANDOFF_COMMON_INPUTS) $(foreach level,$(HANDOFF_ALL_LEVELS),$(handoff_inputs_$(level)))):
	@echo "handoff: $@ is missing. Finish that level's layout and views first, or set its HANDOFF_BUILD_ folder." >&2
	@exit 1

.PHONY: FORCE
FORCE:
