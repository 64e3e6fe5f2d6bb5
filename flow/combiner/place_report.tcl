# ----------------------------------------------------------------------------
# place_report.tcl
# Placed timing and the spread of each unit's registers
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/place_report.tcl
source $::env(PROJECT_DIR)/flow/common/scan.tcl

# Units against the partitions above them
# The H path belongs under h_main and h_diversity, the V path under v_main
# and v_diversity, and the AXI slave and register file in the eastern
# quarter. Each unit is found by the names of its registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc span { first last } {
  set block [ord::get_db_block]
  list [[[$block findInst $first] getBBox] xMin] [[[$block findInst $last] getBBox] xMax]
}
set units [list \
  u_path_h         [span u_branch_h_main u_branch_h_diversity] \
  u_path_v         [span u_branch_v_main u_branch_v_diversity] \
  u_axi_lite_slave [list [expr { [$core xMax] - [$core dx] / 4 }] [$core xMax]] \
  u_register_file  [list [expr { [$core xMax] - [$core dx] / 4 }] [$core xMax]]]

set report [open $::env(EXPORT_DIR)/place/units.txt w]
puts $report [format "%-18s %6s %10s %10s %10s %8s" Unit Flops "Mean x" "Span from" "to" Inside]
foreach { unit bounds } $units {
  lassign $bounds west east
  set xs {}
  foreach inst [$block getInsts] {
    if { [string match "$unit.*" [$inst getName]] && [is_scan_flop $inst] } {
      lappend xs [lindex [$inst getLocation] 0]
    }
  }
  set inside 0
  foreach x $xs {
    if { $x >= $west && $x <= $east } {
      incr inside
    }
  }
  puts $report [format "%-18s %6d %10.1f %10.1f %10.1f %7.1f%%" $unit [llength $xs] \
    [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu }] \
    [expr { double($west) / $dbu }] [expr { double($east) / $dbu }] \
    [expr { 100.0 * $inside / [llength $xs] }]]
}
close $report
