# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the branch partition, 150 MHz speed grade
# ----------------------------------------------------------------------------
# The grade takes the partition's settings and changes its sources, its
# constraints and its build folder. Whatever else differs stands below,
# each with the paths that it acts on.
include $(dir $(lastword $(MAKEFILE_LIST)))../branch/config.mk

export EXPORT_DIR = $(PROJECT_DIR)/build/branch_150

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The RTL with both ECO patches and the grade's own patch (make grade-source)
GRADE_RTL              = $(PROJECT_DIR)/build/grade_150/source/rtl
export VERILOG_FILES   = $(GRADE_RTL)/coshocton_pkg.sv $(GRADE_RTL)/branch.sv
export RTL_LIBRARY_DIR = $(GRADE_RTL)
export SDC_FILE        = $(PROJECT_DIR)/constraints/branch_150/flow.sdc
export FLOW_SDC_FILE   = $(SDC_FILE)

# The grade's constraints read the design's clocks and ports, and its shift
# mode is the design's.
GRADE_SDC_FILES = $(PROJECT_DIR)/constraints/branch/clocks.sdc $(PROJECT_DIR)/constraints/branch/ports.sdc
MODE_SDCS       = $(PROJECT_DIR)/constraints/branch_150/func.sdc $(PROJECT_DIR)/constraints/branch/shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The grade's cells after scan do not fit the released outline at 54%
# (57.1%, and 55.1% even when synthesis builds for area alone), since
# synthesis already builds every product as a radix-4 sum of products with
# one final adder, and the ECOs' logic adds 6.5% of cell area. The outline
# is therefore derived from the netlist at 54%, with the released aspect
# ratio and margins; the pins keep their released positions, order and edge,
# and the SRAMs stand at the core's north-west corner as before.
export DIE_AREA  =
export CORE_AREA =

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder's own choice put 8x and 16x buffers on leaves of eight
# sinks, which draw two and four times the internal power of a 4x at every
# edge: the tree took 2.72 mW of the partition's 24.75 mW. Built from 4x and
# 8x buffers alone, it took 2.43 mW, and setup with the kit's Liberty and the
# fill gained 0.1 ns from the shorter insertion delay. Behind the tree, each
# clock buffer then takes the smallest size that keeps the slew and every
# sink's arrival (SRAMs' clock pins included) as built, as at the top.
export CTS_BUF_LIST        = sg13g2_buf_4 sg13g2_buf_8
export CLOCK_SIZING_CLOCKS = clk

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The flow's constraints carry 6% more late delay on data cells than
# sign-off's derate (0.3 ns on the FIR's 5.5 ns tap paths), which covers the
# kit's Liberty, and the fill keeps clear of critical nets. With 0.12 ns of
# setup margin on top, repair upsized 1,200 more cells in the FIR and took
# 0.7 mW more at the workload, while setup with the kit's Liberty and the
# fill as the router draws it was +0.08 ns without it. Repair therefore aims
# at zero slack under the flow's constraints, and the grade's flat timing
# with the fill, grounded and floating too, judges the margin.
export SETUP_SLACK_MARGIN = 0.0
