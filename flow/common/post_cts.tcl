# ----------------------------------------------------------------------------
# post_cts.tcl
# Timing repair behind the clock tree
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/export.tcl
source $::env(PROJECT_DIR)/flow/common/timing_report.tcl

# Port budgets
# The port delays count from the mean clock arrival at the registers,
# which is known only once the tree stands, so the constraints are read
# again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock buffers sized to their load, where the level names its clocks in
# CLOCK_SIZING_CLOCKS (flow/common/clock_sizing.tcl)
if {[info exists ::env(CLOCK_SIZING_CLOCKS)] && $::env(CLOCK_SIZING_CLOCKS) ne ""} {
  source $::env(PROJECT_DIR)/flow/common/clock_sizing.tcl
  size_clock_buffers $::env(CLOCK_SIZING_CLOCKS)
}

# Setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

export_stage cts cts
timing_report cts "Clock tree, placement parasitics"
