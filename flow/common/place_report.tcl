# ----------------------------------------------------------------------------
# place_report.tcl
# Slow-corner timing of the placed design
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/spares.tcl
source $::env(PROJECT_DIR)/flow/common/export.tcl

lock_spares

export_stage place placed
estimate_parasitics -placement

proc logic_depth { path_end } {
  set depth 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if { [string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] == "output" } {
      incr depth
    }
  }
  return $depth
}

set report [open $::env(EXPORT_DIR)/place/timing.txt w]
puts $report "Slow corner, placement parasitics"
puts $report [format "Worst setup slack  %8.3f ns" [worst_slack -max -corner slow]]
puts $report [format "Total negative     %8.3f ns" [total_negative_slack -max -corner slow]]
puts $report ""
puts $report [format "%-44s %-44s %8s %6s" Startpoint Endpoint Slack Depth]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20 \
                    -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%-44s %-44s %8.3f %6d" \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack] [logic_depth $path_end]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} \
  -digits 3 >> $::env(EXPORT_DIR)/place/timing.txt
