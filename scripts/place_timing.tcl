# ----------------------------------------------------------------------------
# place_timing.tcl
# Setup at the slow corner of a placed or routed database under a sign-off
# mode
# ----------------------------------------------------------------------------
# Reads the placed database, one copy of the slow Liberty and the mode's
# SDC (sign-off's derate and uncertainty, ideal clocks), estimates wires
# from placement and writes one line per endpoint within PT_SLACK_MAX of
# failing: slack, startpoint, endpoint, logic depth, the largest net
# capacitance on the path (library units), that net's fanout and the cell
# that drives it, and the largest slew on the path. A summary
# script groups the lines by unit and cause.
proc fail {message} {
  puts stderr "place_timing: $message"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return $::env($name)
}

set database [require PT_DATABASE]
set liberty  [require PT_LIBERTY]
set sdc      [require PT_SDC]
set out      [require PT_OUT]
set slack_max [require PT_SLACK_MAX]

foreach file [concat $database $liberty $sdc] {
  if {![file readable $file]} { fail "cannot read $file" }
}

foreach lib $liberty {
  read_liberty $lib
}
read_db $database
# A routed database is timed on its parasitics (PT_SPEF), with the clock
# tree propagated; a placed one on placement estimates with ideal clocks.
if {[info exists ::env(PT_SPEF)] && $::env(PT_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {![file readable $::env(PT_SPEF)]} { fail "cannot read $::env(PT_SPEF)" }
  read_spef $::env(PT_SPEF)
} else {
  read_sdc $sdc
  source [file join [require PLATFORM_DIR] setRC.tcl]
  estimate_parasitics -placement
}

set worst [worst_slack -max]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max $slack_max -sort_by_slack]

set report [open $out w]
puts $report "# worst\t[format %.4f $worst]"
puts $report "# endpoints\t[llength $paths]\twithin\t$slack_max"
puts $report "# slack\tstartpoint\tendpoint\tdepth\tmax_cap_pf\tfanout_of_max\tdriver_of_max\tmax_slew_ns"
foreach path_end $paths {
  set depth 0
  set max_cap 0.0
  set max_fanout 0
  set max_slew 0.0
  set driver ""
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $max_slew} { set max_slew $slew }
    if {[get_property $pin direction] eq "output"} {
      incr depth
      set net [get_nets -of_objects $pin]
      if {$net ne ""} {
        set cap [get_property $net capacitance]
        if {$cap ne "" && $cap > $max_cap} {
          set max_cap $cap
          set driver "[get_property [get_cells -of_objects $pin] ref_name]"
          set max_fanout [expr {[llength [get_pins -of_objects $net]] - 1}]
        }
      }
    }
  }
  puts $report [format "%.4f\t%s\t%s\t%d\t%.4f\t%d\t%s\t%.4f" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    $depth $max_cap $max_fanout $driver $max_slew]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $out.paths
