# ----------------------------------------------------------------------------
# repair.tcl
# Design rules, setup, hold and antennas on global routes
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

eco_load $::eco_dir/2_place.odb
read_snapshot $::eco_dir/start.txt
eco_constraints

# Only the new cells and the nets whose pins changed are open to repair,
# so that the rest of the layout, the clock tree above all, stays as
# routed.
hold_unchanged 1
set ignored [ignore_unchanged_ends]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
place_changed 0
global_route -end_incremental

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
# The flow leaves scan_en free, so the new hops of the scan chains get
# their hold repair in the same pass. The repair moves no cells, and each
# round is timed on the global routes of the round before.
eco_repair_settings
for { set round 0 } { $round < $::env(ECO_REPAIR_ROUNDS) } { incr round } {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    {*}$::eco_repair_options -verbose
  place_changed 0
  global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_antennas
place_changed 0
global_route -end_incremental
file mkdir $::eco_dir/grt
check_antennas -report_file $::eco_dir/grt/antennas.txt

unset_path_exceptions -to $ignored
hold_unchanged 0
estimate_parasitics -global_routing
timing_report grt "ECO, global route parasitics"
eco_save 3_repair
