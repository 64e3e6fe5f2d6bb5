# ----------------------------------------------------------------------------
# route.tcl
# Fill and detailed routing of the changed nets
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

eco_load $::eco_dir/3_repair.odb
read_snapshot $::eco_dir/start.txt
eco_constraints

# ----------------------------------------------------------------------------
# Fill and wires
# ----------------------------------------------------------------------------
source [file join $::eco_flow ../common/fill.tcl]

# The incremental global routes of the earlier steps took the wires of
# the nets that they changed. Any net whose pins differ from the start, or
# sit on a new or moved cell, loses what is left of its wire here.
set count 0
foreach net [changed_nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
utl::info FLW 990 "Wires of $count nets changed since the start removed."

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Long new nets can break the antenna rules again, so each repair is
# routed anew, as the flow does.
file mkdir $::eco_dir/route
set route_args [list -output_drc $::eco_dir/route/drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::eco_dir/route/antennas.txt

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
write_changes $::eco_dir/changes.txt
write_frozen $::eco_dir/frozen.toml
write_sdc $::eco_dir/4_route.sdc
eco_save 4_route
