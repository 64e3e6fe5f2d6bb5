# ----------------------------------------------------------------------------
# func.sdc
# Top constraints in functional mode, 150 MHz speed grade
# ----------------------------------------------------------------------------

set clk_period  6.666
set aclk_period [expr {2 * $clk_period}]

# Port budgets
# The abutting demodulator gets 2.9 ns outside the stream ports and the AXI
# fabric 8.0 ns. The tester gets 40% of the period outside the scan ports.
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

# Test controls
# Scan and the reset bypass are off in function, so both controls are held
# at 0 and only the functional paths are timed.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join $constraint_folder ports.sdc]
