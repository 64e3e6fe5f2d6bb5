# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline checks and the logic strip
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set ratio [expr { double([$die dx]) / [$die dy] }]
if { abs($ratio - 2.0) > 0.05 } {
  utl::error FLW 940 [format "The die is %.3f:1, not 2:1." $ratio]
}

# Partition row, as placed
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions $inst
  }
}
set partitions [lsort -command { apply { { a b } {
  expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
} } } $partitions]

set row_bottom [[[lindex $partitions 0] getBBox] yMin]
set previous ""
foreach inst $partitions {
  set box [$inst getBBox]
  set row_bottom [expr { min($row_bottom, [$box yMin]) }]
  if { $previous != "" } {
    set channel [expr { double([$box xMin] - [[$previous getBBox] xMax]) / $dbu }]
    if { $channel < 0 || $channel > $::env(PARTITION_CHANNEL) } {
      utl::error FLW 941 [format "The channel west of %s is %.2f um." [$inst getName] $channel]
    }
  }
  set previous $inst
}

# Logic strip
# Channels and the row above the strip are kept free of cells, so that the
# top logic stays in the strip and the partitions' south pins stay reachable.
set keepout [expr { round($::env(PARTITION_KEEPOUT) * $dbu) }]
set strip_top [expr { $row_bottom - $keepout }]
odb::dbBlockage_create $block [$core xMin] $strip_top [$core xMax] [$core yMax]

utl::info FLW 942 [format "Logic strip %.2f x %.2f um below %d partitions." \
  [expr { double([$core dx]) / $dbu }] [expr { double($strip_top - [$core yMin]) / $dbu }] \
  [llength $partitions]]
