# ----------------------------------------------------------------------------
# shift.sdc
# Branch constraints in scan shift mode
# ----------------------------------------------------------------------------

set clk_period 40.0

# Sibling files
# The flow reads a copy of this file from its results folder, so the
# siblings are then looked up beside the original SDC_FILE.
set constraint_folder [file dirname [info script]]
if {![file exists [file join $constraint_folder clocks.sdc]] && [info exists ::env(SDC_FILE)]} {
  set constraint_folder [file dirname $::env(SDC_FILE)]
}

source [file join $constraint_folder clocks.sdc]

# Test controls
# Shift holds both controls at 1, so every flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join $constraint_folder ports.sdc]
