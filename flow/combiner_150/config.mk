# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the top level, 150 MHz speed grade
# ----------------------------------------------------------------------------
# The grade takes the top's settings and changes its sources, its
# constraints, its partition and its build folder. Whatever else differs
# stands below, each with the paths that it acts on.
ifeq ($(PROJECT_DIR),)
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
BRANCH_BUILD ?= $(PROJECT_DIR)/build/branch_150
include $(dir $(lastword $(MAKEFILE_LIST)))../combiner/config.mk

export EXPORT_DIR = $(PROJECT_DIR)/build/combiner_150

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The RTL with both ECO patches and the grade's own patch (make grade-source)
GRADE_RTL              = $(PROJECT_DIR)/build/grade_150/source/rtl
export VERILOG_FILES   = $(GRADE_RTL)/coshocton_pkg.sv $(GRADE_RTL)/combiner.sv
export RTL_LIBRARY_DIR = $(GRADE_RTL)
export SDC_FILE        = $(PROJECT_DIR)/constraints/combiner_150/flow.sdc
export FLOW_SDC_FILE   = $(SDC_FILE)

# The grade's constraints read the design's clocks and ports, and its shift
# mode is the design's.
GRADE_SDC_FILES = $(PROJECT_DIR)/constraints/combiner/clocks.sdc $(PROJECT_DIR)/constraints/combiner/ports.sdc
MODE_SDCS       = $(PROJECT_DIR)/constraints/combiner_150/func.sdc $(PROJECT_DIR)/constraints/combiner/shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The grade's partition has an outline of its own (see the partition's
# settings), so the die was derived again from its abstract and the strip's
# cells: four partitions and three channels of 40 um across, the keep-out
# and the strip at 55% up, then made 2:1. The outline that derivation gave
# for the grade's first netlist stands here, as the released top's does, so
# that the die that the integration notes give holds when the top's logic
# changes. Pins keep their order and edges.
export DIE_AREA  = 0 0 2800.32 1398.60
export CORE_AREA = 10.08 11.34 2790.24 1387.26

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The grade takes the top's density target of 0.70 (see the top's
# settings).

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The top's own arithmetic (the derotated error into the MSE squarer, the
# rotation products) lost up to 0.25 ns from the global route to the
# extracted, filled layout, and with no margin missed setup with the kit's
# Liberty by 0.17 ns. Few paths are that close, so a margin of 0.2 ns cost
# no measurable power and left +0.14 ns with the kit's Liberty and the fill.
export SETUP_SLACK_MARGIN = 0.2

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is built from 4x and 8x buffers, as in the partition, and then
# sized to its load as in the released top.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2 -buf_list {sg13g2_buf_4 sg13g2_buf_8}
