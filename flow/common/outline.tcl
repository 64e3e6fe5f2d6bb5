# ----------------------------------------------------------------------------
# outline.tcl
# Die and core sized from the netlist
# ----------------------------------------------------------------------------
# Runs ahead of the floorplan and sets DIE_AREA and CORE_AREA, unless the
# configuration holds them. Every flop counts as its scan twin and every tied
# pin with a tie cell of its own, as they stand after the floorplan step.

source $::env(PROJECT_DIR)/flow/common/scan.tcl

if { ![env_var_exists_and_non_empty DIE_AREA] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach lib [[ord::get_db] getLibs] {
    if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
      set site [$lib findSite $::env(PLACE_SITE)]
    }
  }

  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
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

  set site_width [expr { [$site getWidth] / double($dbu) }]
  set row_height [expr { [$site getHeight] / double($dbu) }]
  set core [expr { $area / $::env(START_UTILIZATION) }]
  set sites [expr { int(ceil(sqrt($core / $::env(CORE_ASPECT_RATIO)) / $site_width)) }]
  set rows [expr { int(round($core / ($sites * $site_width) / $row_height)) }]
  set width [expr { $sites * $site_width }]
  set height [expr { $rows * $row_height }]

  set margin_x [expr { ceil($::env(CORE_MARGIN) / $site_width) * $site_width }]
  set margin_y [expr { ceil($::env(CORE_MARGIN) / $row_height) * $row_height }]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr { $margin_x + $width }] [expr { $margin_y + $height }]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr { 2 * $margin_x + $width }] [expr { 2 * $margin_y + $height }]]

  utl::info FLW 904 [format "Cells and macros after scan %.0f um2, core %d sites by %d rows, %.1f%% used." \
    $area $sites $rows [expr { 100 * $area / ($width * $height) }]]
  utl::info FLW 905 "DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
}
