# ----------------------------------------------------------------------------
# flat.mk
# Flat timing of the top with its four partitions
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLAT_OUT     ?= build/flat
FLAT_THREADS ?= 4
FLAT_PYTHON  ?= python3
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast

# The place and route tool, or OpenROAD's timer (sta), which sign-off runs.
# Both link from Liberty alone and keep the partitions' hierarchy, which
# read_spef -path and the loop reports need.
FLAT_TOOL      ?= /usr/local/bin/laypnr
FLAT_TOOL_ARGS ?= -threads $(FLAT_THREADS) -exit

# Sign-off run folders that give each level's netlist and parasitics. Left
# empty, a level takes its newest finished sign-off run of its current DEF,
# or else the layout's own final netlist and SPEF.
FLAT_BRANCH_RUN   ?=
FLAT_COMBINER_RUN ?=

# Build folders of the two levels (the ECO's, say)
FLAT_BRANCH_FOLDER   ?= build/branch
FLAT_COMBINER_FOLDER ?= build/combiner

# Driven nets without parasitics before the run fails
FLAT_MAX_UNANNOTATED ?= 5

# top counts the port budgets from the top's own registers, as its sign-off
# does, and flat from every register of the chip.
FLAT_PORT_REFERENCE ?= top

FLAT_TOP       = combiner
FLAT_PARTITION = branch
FLAT_INSTANCES = u_branch_h_main u_branch_h_diversity u_branch_v_main u_branch_v_diversity
FLAT_SDC_DIR  ?= constraints/combiner
# Each mode's SDC, the design's by default; a speed grade names its own.
FLAT_SDC_func  ?= $(FLAT_SDC_DIR)/func.sdc
FLAT_SDC_shift ?= $(FLAT_SDC_DIR)/shift.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cell views are those that the flow and sign-off read. The copy in
# $PDK_ROOT is a later revision with wider pin capacitance ranges, which
# FLAT_CELL_LIBERTY_DIR can select.
FLOW_HOME             ?= /opt/orfs/flow
FLAT_CELL_LIBERTY_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM_LIBERTY_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_VIEW_DIR         ?= $(FLAT_BRANCH_FOLDER)/views
FLAT_SRAM              = RM_IHPSG13_2P_256x16_c2_bm_bist

FLAT_CELL_CORNER_slow = slow_1p08V_125C
FLAT_CELL_CORNER_typ  = typ_1p20V_25C
FLAT_CELL_CORNER_fast = fast_1p32V_m40C
FLAT_SRAM_CORNER_slow = slow_1p08V_125C
FLAT_SRAM_CORNER_typ  = typ_1p20V_25C
FLAT_SRAM_CORNER_fast = fast_1p32V_m55C

flat_liberty = $(FLAT_CELL_LIBERTY_DIR)/sg13g2_stdcell_$(FLAT_CELL_CORNER_$(1)).lib \
               $(FLAT_SRAM_LIBERTY_DIR)/$(FLAT_SRAM)_$(FLAT_SRAM_CORNER_$(1)).lib

FLAT_SUMMARY      = $(FLAT_PYTHON) scripts/flat_timing_summary.py
FLAT_CORNER_NAMES = $(foreach corner,$(FLAT_CORNERS),--corner $(corner)=$(FLAT_CELL_CORNER_$(corner)))

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Each mode and corner gets two sessions. The first resolves the top's port
# budgets on the top with the partition's timing views, the second times
# the whole chip from both levels' netlists and parasitics. A session that
# fails leaves its exit code in a status file, so that the others still run
# and the summary names each failure.
define flat_session
$(FLAT_OUT)/$(1)_$(2)/flat.status: $(FLAT_OUT)/sources.env
	rm -rf $(FLAT_OUT)/$(1)_$(2)
	mkdir -p $(FLAT_OUT)/$(1)_$(2)
	source $(FLAT_OUT)/sources.env; \
	export FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_OUT)/$(1)_$(2) \
	  FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) FLAT_INSTANCES="$(FLAT_INSTANCES)" \
	  FLAT_LIBERTY="$(call flat_liberty,$(2))" FLAT_PARTITION_VIEW=$(FLAT_VIEW_DIR)/$(FLAT_PARTITION)_$(2).lib \
	  FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_PORT_SDC=$(FLAT_OUT)/$(1)_$(2)/ports.sdc \
	  FLAT_PORT_REFERENCE=$(FLAT_PORT_REFERENCE) \
	  FLAT_NETLISTS="$$$$FLAT_NETLIST_branch $$$$FLAT_NETLIST_combiner" \
	  FLAT_TOP_SPEF=$$$$FLAT_SPEF_combiner_$(2) FLAT_PARTITION_SPEF=$$$$FLAT_SPEF_branch_$(2); \
	TIMEFORMAT=%R; \
	for step in ports flat; do \
	  { time FLAT_STEP=$$$$step $(FLAT_TOOL) $(FLAT_TOOL_ARGS) scripts/flat_timing.tcl \
	      > $(FLAT_OUT)/$(1)_$(2)/$$$$step.log 2>&1; } 2> $(FLAT_OUT)/$(1)_$(2)/$$$$step.time; \
	  echo $$$$? > $(FLAT_OUT)/$(1)_$(2)/$$$$step.status; \
	done
endef

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner)/flat.status))

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Sources and summary
# ----------------------------------------------------------------------------
.PHONY: flat-timing flat-sources FORCE

flat-timing: $(FLAT_SESSIONS)
	$(FLAT_SUMMARY) summary --out $(FLAT_OUT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  $(FLAT_CORNER_NAMES) --instances $(FLAT_INSTANCES) --max-unannotated $(FLAT_MAX_UNANNOTATED)

flat-sources: $(FLAT_OUT)/sources.env

# The layouts change under the run, so the sources are picked every time.
$(FLAT_OUT)/sources.env: FORCE
	$(FLAT_SUMMARY) sources --level branch=$(FLAT_BRANCH_FOLDER) --level combiner=$(FLAT_COMBINER_FOLDER) \
	  $(addprefix --run branch=,$(FLAT_BRANCH_RUN)) $(addprefix --run combiner=,$(FLAT_COMBINER_RUN)) \
	  $(FLAT_CORNER_NAMES) --out $(FLAT_OUT)

FORCE:
