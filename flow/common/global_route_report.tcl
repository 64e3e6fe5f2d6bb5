# ----------------------------------------------------------------------------
# global_route_report.tcl
# Timing and antennas after global routing
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/timing_report.tcl

timing_report grt "Global route, global route parasitics"
check_antennas -report_file $::env(EXPORT_DIR)/grt/antennas.txt
