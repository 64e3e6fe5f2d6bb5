# ----------------------------------------------------------------------------
# floorplan_export.tcl
# Floorplan handed on as DEF
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/export.tcl

export_stage floorplan floorplan
