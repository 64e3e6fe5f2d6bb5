# ----------------------------------------------------------------------------
# shift.sdc
# Top constraints in scan shift mode
# ----------------------------------------------------------------------------

set clk_period  40.0
set aclk_period 40.0

# Port budgets
# The tester drives every port in shift and gets 40% of the period outside
# each of them.
set stream_delay        [expr {0.4 * $clk_period}]
set fabric_delay        [expr {0.4 * $aclk_period}]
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
# Shift holds both controls at 1, so every flop takes its scan input, every
# clock gate is open and each reset port passes around its synchronizer.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join $constraint_folder ports.sdc]
