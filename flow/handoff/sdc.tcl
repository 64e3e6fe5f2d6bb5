# ----------------------------------------------------------------------------
# sdc.tcl
# Hand-off SDC of one mode and corner
# ----------------------------------------------------------------------------
# Layout at one corner
foreach lef $::env(HANDOFF_LEF) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Constraints
# The sign-off mode takes its port budgets from the helper and is written
# as it then stands. The written file is read back in a session of its own,
# and both sessions end with the same report.
if { $::env(HANDOFF_STEP) == "resolve" } {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC_IN)
  write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)

  # Mean clock arrival of each clock's registers
  set arrival [open $::env(HANDOFF_ARRIVAL) w]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    puts $arrival [format "%s\t%.4f\t%.6f" $clock [get_property [get_clocks $clock] period] \
      [mean_clock_arrival $clock]]
  }
  close $arrival

  # Ports and directions
  set ports [open $::env(HANDOFF_PORTS) w]
  foreach port [lsort [lmap port [all_inputs] { get_name $port }]] {
    puts $ports "$port\tinput"
  }
  foreach port [lsort [lmap port [all_outputs] { get_name $port }]] {
    puts $ports "$port\toutput"
  }
  close $ports
} else {
  # The hand-off SDC must read without the helper, which would leave its
  # procs behind if the file sourced it.
  read_sdc $::env(HANDOFF_SDC_IN)
  if { [info commands at_mean_arrival] != "" } {
    error "$::env(HANDOFF_SDC_IN) sources the port budget helper"
  }
}

# Parasitics again
# A load set after the parasitics is timed wrongly until they are read
# again, and the SDC sets the output loads.
read_spef $::env(HANDOFF_SPEF)

# Timing report
set file $::env(HANDOFF_REPORT)
set report [open $file w]
puts $report [format "%-10s %10s %10s" Check WNS TNS]
puts $report [format "%-10s %10.4f %10.4f" setup [worst_slack -max] [total_negative_slack -max]]
puts $report [format "%-10s %10.4f %10.4f" hold [worst_slack -min] [total_negative_slack -min]]
puts $report ""

# Port slack
# Every port's worst setup and hold slack, so that the report follows each
# budget and not only the worst paths.
puts $report [format "%-32s %12s %12s" Port Setup Hold]
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_name $port }]] {
  puts $report [format "%-32s %12s %12s" $port [get_property [get_ports $port] slack_max] \
    [get_property [get_ports $port] slack_min]]
}
puts $report ""
close $report
report_checks -path_delay max -format end -group_path_count 20 -digits 4 >> $file
report_checks -path_delay min -format end -group_path_count 20 -digits 4 >> $file
report_checks -path_delay min_max -from [all_inputs] -format end -group_path_count 20 -digits 4 >> $file
report_checks -path_delay min_max -to [all_outputs] -format end -group_path_count 20 -digits 4 >> $file
