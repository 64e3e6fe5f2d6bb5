# ----------------------------------------------------------------------------
# scan_swap.tcl
# Scan flops in place of plain flops
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/scan.tcl

scan_swap scan_en

# Settings of the place and route tool's own for the top's repairs, which
# the database keeps for the later stages (tools/README.rst)
if { [info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne "" } {
  source $::env(LAYOUT_HOOKS)
}
