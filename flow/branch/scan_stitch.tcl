# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched after global placement
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/scan.tcl

scan_stitch $::env(SCAN_CHAINS) scan_in scan_out
