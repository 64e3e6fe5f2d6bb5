# ----------------------------------------------------------------------------
# outline.tcl
# Die sized from the partition abstract and the netlist
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/scan.tcl

if { [env_var_exists_and_non_empty DIE_AREA] } {
  utl::info FLW 965 "Frozen outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
  return
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# Partition outline
set partition [$db findMaster branch]
if { $partition == "NULL" } {
  utl::error FLW 960 "The partition abstract is not loaded."
}
set partition_width [expr { [$partition getWidth] / double($dbu) }]
set partition_height [expr { [$partition getHeight] / double($dbu) }]

# Strip area, with every flop as its scan twin and every tied pin with a
# tie cell of its own
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set copies 1
  if { [string match "sg13g2_tie*" [$master getName]] } {
    set copies 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        incr copies [expr { [llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]] }]
      }
    }
  }
  set area [expr { $area + $copies * [scan_twin_area $master] }]
}
set area [expr { $area / double($dbu * $dbu) }]

# Row of partitions and the strip below it
set channel [expr { floor($::env(PARTITION_CHANNEL) / $site_width) * $site_width }]
set row_width [expr { 4 * $partition_width + 3 * $channel }]
set strip_height [expr { $area / $::env(STRIP_UTILIZATION) / $row_width }]
set core_width [expr { $row_width }]
set core_height [expr { $partition_height + $::env(PARTITION_KEEPOUT) + $strip_height }]

# 2:1 die
# The shorter side grows: a wider die leaves room at both ends of the row,
# a taller one a taller strip.
set margin $::env(CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
if { $die_width > 2 * $die_height } {
  set die_height [expr { $die_width / 2 }]
} else {
  set die_width [expr { 2 * $die_height }]
}

# Core on the site and row grid, die around it
set margin_x [expr { ceil($margin / $site_width) * $site_width }]
set margin_y [expr { ceil($margin / $row_height) * $row_height }]
set sites [expr { int(floor(($die_width - 2 * $margin_x) / $site_width)) }]
set rows [expr { int(floor(($die_height - 2 * $margin_y) / $row_height)) }]
set core_width [expr { $sites * $site_width }]
set core_height [expr { $rows * $row_height }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

set strip [expr { $core_height - $partition_height - $::env(PARTITION_KEEPOUT) }]
utl::info FLW 961 [format "Partition %.2f x %.2f um, row %.2f um with %.2f um channels." \
  $partition_width $partition_height $row_width $channel]
utl::info FLW 962 [format "Strip cells after scan %.0f um2, strip %.2f um high, %.1f%% used." \
  $area $strip [expr { 100 * $area / ($core_width * $strip) }]]
utl::info FLW 963 [format "Die %.2f x %.2f um (%.3f:1), core %d sites by %d rows." \
  $die_width $die_height [expr { $die_width / $die_height }] $sites $rows]
utl::info FLW 964 "DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
