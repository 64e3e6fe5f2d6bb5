# ----------------------------------------------------------------------------
# final_report.tcl
# Parasitics of each corner and the final timing
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/timing_report.tcl

# Parasitics of each corner
# The kit's extraction rules are nominal only. The max and min RC corners
# scale the extracted capacitance by the spread of the kit's other rule
# sets, as sign-off does.
set final $::env(EXPORT_DIR)/final
file mkdir $final

set source [open $::env(RESULTS_DIR)/6_final.spef]
set nominal [read $source]
close $source

foreach { corner scale } $::env(SPEF_CAPACITANCE_SCALES) {
  set spef [open $final/$corner.spef w]
  puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $spef
}
unset nominal

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $final/$corner.spef
}

timing_report final "Final layout, extracted parasitics"
