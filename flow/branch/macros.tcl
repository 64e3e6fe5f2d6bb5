# ----------------------------------------------------------------------------
# macros.tcl
# SRAMs stacked at the north end, west edge
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(SRAM_MASTER) } {
    dict set srams [$inst getName] $inst
  }
}
if { [dict size $srams] != 2 } {
  utl::error FLW 910 "Expected two $::env(SRAM_MASTER), found [dict size $srams]."
}

# Each pin edge sits a little above a row boundary: rows run right up to it,
# and the rail on that boundary keeps clear of the SRAM with its vias.
set clearance [expr { round($::env(SRAM_RAIL_CLEARANCE) * $dbu) }]
set master [[lindex [dict values $srams] 0] getMaster]
set macro_height [expr { [$master getHeight] + $clearance }]
set macro_rows [expr { int(ceil(double($macro_height) / $row_height)) }]
set pitch_rows [expr { int(round(($::env(SRAM_CHANNEL) * $dbu + $macro_height) / double($row_height))) }]
set core_rows [expr { ([$core yMax] - [$core yMin]) / $row_height }]

set x [expr { double([$core xMin]) / $dbu }]
set upper_row [expr { $core_rows - $macro_rows }]
set lower_row [expr { $upper_row - $pitch_rows }]

# The lowest channel row must turn its ground rail to the lower SRAM, since
# its n-well there would stand too near the SRAM's. Otherwise the lower
# SRAM moves up one row.
set channel_row [lindex [$block getRows] [expr { $lower_row + $macro_rows }]]
if { [$channel_row getOrient] != "R0" } {
  incr lower_row
}

foreach name [lsort [dict keys $srams]] row [list $upper_row $lower_row] {
  set y [expr { double([$core yMin] + $row * $row_height + $clearance) / $dbu }]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [dict get $srams $name] setPlacementStatus LOCKED
}
