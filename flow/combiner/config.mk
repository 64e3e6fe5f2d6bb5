# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the top level
# ----------------------------------------------------------------------------
ifeq ($(PROJECT_DIR),)
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
HOOKS  = $(PROJECT_DIR)/flow/combiner
COMMON = $(PROJECT_DIR)/flow/common

export DESIGN_NAME     = combiner
export DESIGN_NICKNAME = combiner
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES   = $(PROJECT_DIR)/rtl/coshocton_pkg.sv $(PROJECT_DIR)/rtl/combiner.sv
export RTL_LIBRARY_DIR = $(PROJECT_DIR)/rtl
export SDC_FILE        = $(PROJECT_DIR)/constraints/combiner/func.sdc
export COMBINER_SDC    = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The hardened partition comes as an abstract and one timing view for each
# corner, from its own build.
BRANCH_BUILD ?= $(PROJECT_DIR)/build/branch
BRANCH_VIEWS  = $(BRANCH_BUILD)/views

export ADDITIONAL_LEFS = $(BRANCH_VIEWS)/branch.lef
export ADDITIONAL_GDS  = $(BRANCH_BUILD)/final/final.gds
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(BRANCH_VIEWS)/branch_slow.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(BRANCH_VIEWS)/branch_fast.lib
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(BRANCH_VIEWS)/branch_typ.lib

# Flops with an inverted output have a larger scan twin, and scan flops come
# only from the swap after the floorplan.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 \
                        sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdf*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export EXPORT_DIR          = $(PROJECT_DIR)/build/combiner
export SYNTH_NETLIST_FILES = $(EXPORT_DIR)/synth/combiner.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Across: four partitions of 665 um and three channels of 40 um. Up: one
# partition of 1,130 um and a logic strip of about 250 um.
export DIE_AREA          = 0 0 2800 1400
export CORE_AREA         = 5 5 2795 1395
export PARTITION_CHANNEL = 40
export PARTITION_KEEPOUT = 10
export MACRO_PLACE_HALO  = 0 0

export MAKE_TRACKS          = $(COMMON)/tracks.tcl
export FASTROUTE_TCL        = $(COMMON)/fastroute.tcl
export IO_CONSTRAINTS       = $(HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(HOOKS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS)/floorplan.tcl
export TAPCELL_TCL          = $(COMMON)/rows.tcl
export PDN_TCL              = $(HOOKS)/pdn.tcl
export POST_PDN_TCL         = $(COMMON)/floorplan_export.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export POST_DETAIL_PLACE_TCL = $(COMMON)/place_report.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HOOKS)/cts.tcl
export HOLD_SLACK_MARGIN      = 0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Cell pins are reached on Metal1, and signals route on Metal2 to TopMetal1.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
