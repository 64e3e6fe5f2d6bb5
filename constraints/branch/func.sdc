# ----------------------------------------------------------------------------
# func.sdc
# Branch constraints in functional mode
# ----------------------------------------------------------------------------

set clk_period 7.272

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
