# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched after global placement
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/scan.tcl

scan_stitch $::env(SCAN_CHAINS) scan_in scan_out

# Spares after the chains, so that no chain takes them
source $::env(PROJECT_DIR)/flow/common/spares.tcl
place_spares
