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
export SDC_FILE        = $(PROJECT_DIR)/constraints/branch/flow.sdc

# The flow drops SDC_FILE after synthesis, and the hooks behind the clock
# tree read the constraints again under this name.
export FLOW_SDC_FILE   = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
export SRAM_MASTER = RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_VIEWS         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS  = $(SRAM_VIEWS)/gds/$(SRAM_MASTER).gds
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
# The outline was derived from the netlist at RTL freeze (54% starting
# utilization) and is frozen since: the derivation runs only without it.
export DIE_AREA            = 0 0 635.04 1077.30
export CORE_AREA           = 4.32 7.56 630.72 1069.74
export START_UTILIZATION   = 0.54
export CORE_ASPECT_RATIO   = 1.70
export CORE_MARGIN         = 4.0
export SRAM_CHANNEL        = 60
export MACRO_PLACE_HALO    = 0 0

# Rows stop six sites short of an SRAM's side. The SRAM's n-well runs to
# its edge, and the kit asks for 1.8 um of p-well to the cells' n-wells
# there and more to the buried layer under large wells. The channel rows
# keep no halo.
export MACRO_ROW_HALO      = 2.88 0

# The SRAMs stand this far above a row boundary and span an even count of
# rows (38), so that the rows on both sides of the lower SRAM turn their
# ground rails to it. The wires from the pins have room to turn onto Metal3
# above the grid's vias on the rail below, the cells' n-well there stays
# 1.8 um from the SRAM's, which reaches 0.225 um below its edge, and the
# rail above stays 0.6 um from its Metal1 obstruction.
export SRAM_RAIL_CLEARANCE = 3.2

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
# Spares
# ----------------------------------------------------------------------------
# Groups on a grid over the standard-cell area, and more beside the
# configuration and update logic, placed after the scan stitch
export SPARE_PREFIX         = spare_
export SPARE_PITCH          = 156 152
export SPARE_HOTSPOTS       = u_config.* u_lms.update_stage*
export SPARE_HOTSPOT_GROUPS = 2
export SPARE_ON_MACRO       = move
export SPARE_TIE_FANOUT     = 8
export SPARE_MAP            = $(EXPORT_DIR)/place/spares.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL  = $(COMMON)/place_report.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SRAM asks for 0.85 ns of address hold at the slow corner, and hold
# is repaired at both corners with a margin.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too. No repeater distance
# is set: at 160 um the trunk held 106 buffers for 50 sinks, 64 of them on
# nets with one load, and the tree builder's own spacing gives 22.
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON)/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Metal2 is kept clear for pin access, which speeds detailed routing.
export GLOBAL_ROUTE_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export PRE_GLOBAL_ROUTE_TCL     = $(COMMON)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL    = $(COMMON)/global_route_report.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells break the Metal1 spacing rule, so rows are filled with plain
# fill cells, ahead of detailed routing.
export FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL  = $(COMMON)/fill.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON)/route_report.tcl

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL = $(COMMON)/final_report.tcl

# Datatypes of pin and drawn metal in the kit's stream layer map
export GDS_PIN_DATATYPE     = 2
export GDS_DRAWING_DATATYPE = 0

# Capacitance of the max, nominal and min RC corners against the rules
export SPEF_CAPACITANCE_SCALES = slow 1.12 typ 1.0 fast 0.88
