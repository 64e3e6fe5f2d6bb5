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
export EXPORT_DIR      = $(PROJECT_DIR)/build/combiner

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES   = $(PROJECT_DIR)/rtl/coshocton_pkg.sv $(PROJECT_DIR)/rtl/combiner.sv
export RTL_LIBRARY_DIR = $(PROJECT_DIR)/rtl
export SDC_FILE        = $(PROJECT_DIR)/constraints/combiner/flow.sdc

# The flow drops SDC_FILE after synthesis, and the hooks behind the clock
# tree read the constraints again under this name.
export FLOW_SDC_FILE   = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The hardened partition comes as an abstract and one timing view for each
# corner. Its routed views replace the early ones as soon as they exist; the
# early ones have no typical view. The top is laid out against the views of
# the routed partition before its fill, so that the fill moves nothing at
# the top; sign-off and the hand-off read the final views with the fill.
BRANCH_BUILD ?= $(PROJECT_DIR)/build/branch
ifneq ($(wildcard $(BRANCH_BUILD)/views_route/branch.lef),)
BRANCH_VIEWS ?= $(BRANCH_BUILD)/views_route
else ifneq ($(wildcard $(BRANCH_BUILD)/views/branch.lef),)
BRANCH_VIEWS ?= $(BRANCH_BUILD)/views
else
BRANCH_VIEWS ?= $(BRANCH_BUILD)/views_early
endif
export BRANCH_VIEWS
export BRANCH_NETLIST = $(BRANCH_BUILD)/place/placed.v

export ADDITIONAL_LEFS = $(BRANCH_VIEWS)/branch.lef
export ADDITIONAL_GDS  = $(wildcard $(BRANCH_BUILD)/final/final.gds)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(BRANCH_VIEWS)/branch_slow.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(BRANCH_VIEWS)/branch_fast.lib
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(wildcard $(BRANCH_VIEWS)/branch_typ.lib)

# Flops with an inverted output have a larger scan twin, and scan flops come
# only from the swap after the floorplan.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 \
                        sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdf*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(EXPORT_DIR)/synth/combiner.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die is worked out from the partition's abstract and the netlist
# before the floorplan: four partitions and three channels across, one
# partition, a keep-out and the logic strip up, then made 2:1. For the
# 635.04 x 1,077.30 um partition the row is 4 x 635.04 + 3 x 39.84 =
# 2,659.68 um, and 392,500 um2 of strip cells after scan at 55% need a
# strip of 262 um, so the die is 2,750.88 x 1,372.14 um and its height
# sets the width.
# That derivation gave the outline frozen at RTL freeze, which stands here,
# so the derivation runs only without it.
export DIE_AREA          = 0 0 2748.96 1372.14
export CORE_AREA         = 10.08 11.34 2738.88 1360.80
export PARTITION_CHANNEL = 40
export PARTITION_KEEPOUT = 10
export STRIP_UTILIZATION = 0.55
export CORE_MARGIN       = 10
export MACRO_PLACE_HALO  = 0 0

export PRE_FLOORPLAN_TCL    = $(HOOKS)/outline.tcl
export POST_FLOORPLAN_TCL   = $(HOOKS)/scan_swap.tcl
export MAKE_TRACKS          = $(COMMON)/tracks.tcl
export FASTROUTE_TCL        = $(COMMON)/fastroute.tcl
export IO_CONSTRAINTS       = $(HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(HOOKS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS)/floorplan.tcl
export TAPCELL_TCL          = $(COMMON)/rows.tcl
export PDN_TCL              = $(HOOKS)/pdn.tcl
export POST_PDN_TCL         = $(COMMON)/floorplan_export.tcl

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
# The strip is filled to about 55%, and a target of 0.62 spread its cells
# further than routing needs. At 0.70 the clk tree and the data nets are
# shorter: in run 22 the top's own power fell from 23.106 to 22.877 mW, with
# setup +0.512 against +0.463 ns at sign-off.
export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(HOOKS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(HOOKS)/place_report.tcl

# Seven chains on clk and one on aclk follow the sixteen partition chains.
export SCAN_FIRST_CHAIN = 16
export SCAN_CLK_CHAINS  = 7
export SCAN_ACLK_CHAINS = 1

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Groups on a grid over the standard-cell area, and more beside the
# register file, placed after the scan stitch. Grid places on a partition
# are dropped.
export SPARE_PREFIX         = spare_
export SPARE_PITCH          = 136.4 136
export SPARE_HOTSPOTS       = u_register_file.*
export SPARE_HOTSPOT_GROUPS = 2
export SPARE_ON_MACRO       = drop
export SPARE_TIE_FANOUT     = 8
export SPARE_MAP            = $(EXPORT_DIR)/place/spares.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Sign-off's extraction reads the input ports' hold about 20 ps tighter
# than the flow's, and 0.05 ns left only 12 ps there.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too. The tree builder
# otherwise spends skew on timing, which moves the port registers off the
# mean arrival that the port budgets count from.
export CTS_ARGS               = -sink_clustering_size 8 -max_skew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HOOKS)/cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Cell pins are reached on Metal1, and signals route on Metal2 to TopMetal1.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Metal2 is kept clear for pin access, which speeds detailed routing.
export GLOBAL_ROUTE_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
export PRE_GLOBAL_ROUTE_TCL     = $(HOOKS)/antennas.tcl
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
