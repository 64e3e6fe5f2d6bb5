# ----------------------------------------------------------------------------
# macros.tcl
# Partitions in one row along the north edge
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# West to east, grouped by polarization
set partitions {}
foreach branch { h_main h_diversity v_main v_diversity } {
  set inst [$block findInst u_branch_$branch]
  if { $inst == "NULL" || ![[$inst getMaster] isBlock] } {
    utl::error FLW 930 "Partition u_branch_$branch is missing or not hardened."
  }
  lappend partitions $inst
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [lsearch -exact $partitions $inst] < 0 } {
    utl::error FLW 931 "Block [$inst getName] has no place in the partition row."
  }
}

# Row width, with each channel cut down to whole sites
set channel [expr { int($::env(PARTITION_CHANNEL) * $dbu / $site_width) * $site_width }]
set row_width [expr { 3 * $channel }]
foreach inst $partitions {
  incr row_width [[$inst getMaster] getWidth]
}
if { $row_width > [$core dx] } {
  utl::error FLW 932 [format "The partition row is %.2f um wide, the core %.2f um." \
    [expr { double($row_width) / $dbu }] [expr { double([$core dx]) / $dbu }]]
}

# The row is centred across the core and flush with its north edge, with
# both edges on the site and row grid.
set x [expr { [$core xMin] + ([$core dx] - $row_width) / 2 / $site_width * $site_width }]
foreach inst $partitions {
  set master [$inst getMaster]
  set rows [expr { ([$core dy] - [$master getHeight]) / $row_height }]
  set y [expr { [$core yMin] + $rows * $row_height }]
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  $inst setPlacementStatus FIRM
  set x [expr { $x + [$master getWidth] + $channel }]
}
