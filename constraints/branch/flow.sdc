# ----------------------------------------------------------------------------
# flow.sdc
# Branch constraints for layout, both modes at once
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
# Layout leaves test_mode and scan_en free, so that the shift paths get
# their hold repair and scan_en its buffer tree. The sign-off modes hold
# both by case analysis.

source [file join $constraint_folder ports.sdc]

# Scan enable
# scan_en reaches every flop and clock gate, so it is timed like the data
# ports and its buffer tree is built for that budget.
set_input_delay  {*}$outside -max $top_share [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0        [get_ports scan_en]
