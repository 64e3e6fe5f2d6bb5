# ----------------------------------------------------------------------------
# scan_swap.tcl
# Scan flops in place of plain flops
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/scan.tcl

scan_swap scan_en
