# ----------------------------------------------------------------------------
# cts.tcl
# Port budgets read again once the tree is built
# ----------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, which
# only the built tree gives, so the constraints are read again before the
# repair that the flow's own step skips.
set ::clock_tree_built 1
read_sdc $::env(COMBINER_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
