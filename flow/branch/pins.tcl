# ----------------------------------------------------------------------------
# pins.tcl
# Partition pins grouped by interface on the south edge
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set corner 10.0

# West to east, in the order of the top's buses
set groups [list \
  [get_ports sample_*] \
  [get_ports filtered_*] \
  [get_ports error_*] \
  [get_ports cfg_*] \
  [get_ports {clk rst_n test_mode scan_*}]]

set signals 0
foreach port [$block getBTerms] {
  if { [$port getSigType] ni { POWER GROUND } } {
    incr signals
  }
}
set total 0
foreach ports $groups {
  incr total [llength $ports]
}
if { $total != $signals } {
  utl::error FLW 920 "The pin groups hold $total of $signals signal ports."
}

# Frozen positions
# Since release 1.0.1 the pins stand where that layout put them, so that
# the top's wiring and the ECO's frozen pins hold whatever the netlist. The
# groups below derive them afresh only when the file is missing.
set frozen_pins [file join $::env(PROJECT_DIR) flow branch pin_positions.tcl]
if { [file exists $frozen_pins] } {
  source $frozen_pins
  return
}

set west [expr { [$die xMin] / double($dbu) + $corner }]
set span [expr { [$die dx] / double($dbu) - 2 * $corner }]
foreach ports $groups {
  set east [expr { $west + $span * [llength $ports] / $total }]
  set names {}
  foreach port $ports {
    lappend names [get_name $port]
  }
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.2f-%.2f" $west $east]
  set west $east
}
