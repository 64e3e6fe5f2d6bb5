# ----------------------------------------------------------------------------
# func.sdc
# Top constraints in functional mode
# ----------------------------------------------------------------------------

set clk_period  7.272
set aclk_period [expr {2 * $clk_period}]

# Port budgets
# The abutting demodulator gets 2.9 ns outside the stream ports and the AXI
# fabric 8.0 ns. The tester gets 40% of the period outside the scan ports.
set stream_delay        2.9
set fabric_delay        8.0
set tester_delay        [expr {0.4 * $clk_period}]
set tester_fabric_delay [expr {0.4 * $aclk_period}]

# Sibling files
# The flow reads a copy of this file from its results folder, so the
# siblings are then looked up beside the original SDC_FILE.
set constraint_folder [file dirname [info script]]
if {![file exists [file join $constraint_folder clocks.sdc]] && [info exists ::env(SDC_FILE)]} {
  set constraint_folder [file dirname $::env(SDC_FILE)]
}

source [file join $constraint_folder clocks.sdc]

# Test controls
# Scan and the reset bypass are off in function, so both controls are held
# at 0 and only the functional paths are timed.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join $constraint_folder ports.sdc]
