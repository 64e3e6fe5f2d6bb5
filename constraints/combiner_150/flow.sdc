# ----------------------------------------------------------------------------
# flow.sdc
# Top constraints for layout, both modes at once, 150 MHz speed grade
# ----------------------------------------------------------------------------

set clk_period  6.666
set aclk_period [expr {2 * $clk_period}]

# Port budgets
set stream_delay        2.9
set fabric_delay        8.0
set tester_delay        [expr {0.4 * $clk_period}]
set tester_fabric_delay [expr {0.4 * $aclk_period}]

# Sibling files
# The grade shares the design's clocks and ports, which stand in the
# design's own folder beside this one. The flow reads a copy of this file
# from its results folder, and the timing views a copy beside the siblings,
# so they are looked up beside this file, in the design's folder next to it,
# and in the design's folder next to the original SDC_FILE or FLOW_SDC_FILE.
set constraint_folder ""
set here [file dirname [file normalize [info script]]]
set candidates [list $here [file join $here .. combiner]]
foreach name {SDC_FILE FLOW_SDC_FILE} {
  if {[info exists ::env($name)]} {
    lappend candidates [file join [file dirname [file normalize $::env($name)]] .. combiner]
  }
}
foreach candidate $candidates {
  if {[file exists [file join $candidate clocks.sdc]]} {
    set constraint_folder $candidate
    break
  }
}
if {$constraint_folder eq ""} {
  error "clocks.sdc of combiner not found beside [info script]"
}

source [file join $constraint_folder clocks.sdc]

# Layout margin
# The kit's own copy of the standard-cell Liberty gives larger pin
# capacitances than the platform's copy that layout and sign-off read, and
# long adder chains lose about 6% of their delay to it. Synthesis and repair
# therefore meet the clock with 6% more late delay on data cells than the
# sign-off derate, so that the layout meets timing under either copy.
# Timing views are written without it.
if {![info exists ::env(VIEW_SDC)]} {
  set_timing_derate -late 1.11 -cell_delay -data
}

# Test controls
# Layout leaves test_mode and scan_en free, so that the shift paths get
# their hold repair and scan_en its buffer tree. The sign-off modes hold
# both by case analysis.

source [file join $constraint_folder ports.sdc]

# Port hold margin
# Port hold counts from the mean clock arrival, and the port registers sit
# behind clock gates 0.1 to 0.18 ns later. Routing the tree moved them up
# to 0.1 ns further from the mean after the last hold repair, and the kit's
# copy of the standard-cell Liberty takes up to 75 ps more at the fast
# corner, so layout repairs every input 0.2 ns beyond the hold that
# sign-off asks.
set_input_delay {*}$core   -min -0.2 [get_ports {rx_* scan_in[22:0]}]
set_input_delay {*}$fabric -min -0.2 [concat $axi_inputs [get_ports {scan_in[23]}]]

# Transition limit
# The Liberty allows 2.5 ns. In the grade's first top, repair strung inv_1
# cells on the configuration bus to the partitions, each driving up to
# 0.18 pF at a 1.1 ns slew, and setup there missed by 0.36 ns once routed.
# Layout holds every net to 1.0 ns: at 0.75 ns the buffers on the long
# nets took more power for no setup gain.
set_max_transition 1.0 [current_design]

# Scan enable and test mode
# Both reach flops, clock gates and the partitions, so they are timed like
# the scan ports and their buffer trees are built for that budget.
set_input_delay  {*}$core -max $tester_delay [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0.0           [get_ports {scan_en test_mode}]
