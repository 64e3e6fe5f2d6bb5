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
