# ----------------------------------------------------------------------------
# flow.sdc
# Branch constraints for layout, both modes at once, 150 MHz speed grade
# ----------------------------------------------------------------------------

set clk_period 6.666

# Sibling files
# The grade shares the design's clocks and ports, which stand in the
# design's own folder beside this one. The flow reads a copy of this file
# from its results folder, and the timing views a copy beside the siblings,
# so they are looked up beside this file, in the design's folder next to it,
# and in the design's folder next to the original SDC_FILE or FLOW_SDC_FILE.
set constraint_folder ""
set here [file dirname [file normalize [info script]]]
set candidates [list $here [file join $here .. branch]]
foreach name {SDC_FILE FLOW_SDC_FILE} {
  if {[info exists ::env($name)]} {
    lappend candidates [file join [file dirname [file normalize $::env($name)]] .. branch]
  }
}
foreach candidate $candidates {
  if {[file exists [file join $candidate clocks.sdc]]} {
    set constraint_folder $candidate
    break
  }
}
if {$constraint_folder eq ""} {
  error "clocks.sdc of branch not found beside [info script]"
}

source [file join $constraint_folder clocks.sdc]

# Layout margin
# The kit's own copy of the standard-cell Liberty gives larger pin
# capacitances than the platform's copy that layout and sign-off read, and
# long adder chains lose about 6% of their delay to it. Repair therefore
# meets the clock with 6% more late delay on data cells than the sign-off
# derate, so that the layout meets timing under either copy. Synthesis,
# which runs with SYNTH_DIR set, builds for sign-off's derate alone: with
# the margin it built the FIR products in a form that the equivalence check
# left undecided after an hour. Timing views are written without it.
if {![info exists ::env(VIEW_SDC)] && ![info exists ::env(SYNTH_DIR)]} {
  set_timing_derate -late 1.11 -cell_delay -data
}

# Test controls
# Layout leaves test_mode and scan_en free, so that the shift paths get
# their hold repair and scan_en its buffer tree. The sign-off modes hold
# both by case analysis.

source [file join $constraint_folder ports.sdc]

# Port hold margin
# Port hold counts from the mean clock arrival, and the input registers sit
# on late leaves of the tree. Routing took 80 ps of the flow's hold margin
# at these paths, and the kit's copy of the standard-cell Liberty 20 ps
# more, so layout repairs every registered input 0.1 ns beyond the hold
# that sign-off asks. rst_n is left out, because it also reaches the clock
# gates early in the tree, whose setup a hold buffer would spend.
set_input_delay {*}$outside -min -0.1 [get_ports {sample_* error_* cfg_write cfg_read cfg_address[*] cfg_write_data[*] scan_in[*]}]

# Transition limit
# The Liberty allows 2.5 ns, and the reset fanout from rst_n reached a
# 1.09 ns slew in release 1.3. Layout holds every net to 0.75 ns, so that
# slow slews are buffered away ahead of timing repair.
set_max_transition 0.75 [current_design]

# Scan enable
# scan_en reaches every flop and clock gate, so it is timed like the data
# ports and its buffer tree is built for that budget.
set_input_delay  {*}$outside -max $top_share [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0        [get_ports scan_en]
