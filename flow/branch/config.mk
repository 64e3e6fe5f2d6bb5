# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the branch partition
# ----------------------------------------------------------------------------
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export EXPORT_DIR   = $(PROJECT_DIR)/build/branch
HOOKS               = $(PROJECT_DIR)/flow/branch
COMMON              = $(PROJECT_DIR)/flow/common

export DESIGN_NAME     = branch
export DESIGN_NICKNAME = branch
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES   = $(PROJECT_DIR)/rtl/coshocton_pkg.sv $(PROJECT_DIR)/rtl/branch.sv
export RTL_LIBRARY_DIR = $(PROJECT_DIR)/rtl
export SDC_FILE        = $(PROJECT_DIR)/constraints/branch/func.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
export SRAM_MASTER = RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_VIEWS         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

# Flops with an inverted output have a larger scan twin, and scan flops come
# only from the swap after the floorplan.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 \
                        sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdf*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(EXPORT_DIR)/synth/branch.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export START_UTILIZATION   = 0.54
export CORE_ASPECT_RATIO   = 1.70
export CORE_MARGIN         = 4.0
export SRAM_CHANNEL        = 60
export MACRO_PLACE_HALO    = 0 0

# The SRAMs stand this far above a row boundary, clear of its rail.
export SRAM_RAIL_CLEARANCE = 0.48

export PRE_FLOORPLAN_TCL   = $(COMMON)/outline.tcl
export POST_FLOORPLAN_TCL  = $(HOOKS)/scan_swap.tcl
export MAKE_TRACKS         = $(COMMON)/tracks.tcl
export FASTROUTE_TCL       = $(COMMON)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export TAPCELL_TCL         = $(COMMON)/rows.tcl
export PDN_TCL             = $(HOOKS)/pdn.tcl
export POST_PDN_TCL        = $(COMMON)/floorplan_export.tcl

# ----------------------------------------------------------------------------
# Pins and scan
# ----------------------------------------------------------------------------
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3
export PRE_IO_PLACEMENT_TCL          = $(HOOKS)/pins.tcl
export SCAN_CHAINS                   = 4
export POST_GLOBAL_PLACE_TCL         = $(HOOKS)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL  = $(COMMON)/place_report.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
