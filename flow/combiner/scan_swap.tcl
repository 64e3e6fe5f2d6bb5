# ----------------------------------------------------------------------------
# scan_swap.tcl
# Scan flops in place of plain flops
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/scan.tcl

scan_swap scan_en

# Repairs buffer no net against crosstalk, which no limit of the top asks
# for and which fills the strip with buffers on its long buses.
set_signoff_parts -noise_cures 0
