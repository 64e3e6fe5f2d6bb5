# ----------------------------------------------------------------------------
# route_report.tcl
# Routed layout handed on, with its antenna check
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/export.tcl

export_stage route routed
check_antennas -report_file $::env(EXPORT_DIR)/route/antennas.txt
