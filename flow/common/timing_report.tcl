# ----------------------------------------------------------------------------
# timing_report.tcl
# Setup, hold and limits of a stage at each corner
# ----------------------------------------------------------------------------
proc timing_report { stage title } {
  set file $::env(EXPORT_DIR)/$stage/timing.txt
  file mkdir [file dirname $file]

  set report [open $file w]
  puts $report $title
  puts $report ""
  puts $report [format "%-8s %10s %10s %10s %10s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
  foreach corner $::env(CORNERS) {
    puts $report [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts $report ""
  close $report

  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 3 \
      -fields {fanout capacitance slew} -digits 3 >> $file
    report_checks -path_delay min -corner $corner -group_path_count 3 \
      -fields {fanout capacitance slew} -digits 3 >> $file
  }
}
