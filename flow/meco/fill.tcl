# ----------------------------------------------------------------------------
# fill.tcl
# Metal fill of the tiles that the edit reached
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ../common/metal_fill.tcl]

read_db $::env(FILL_START)
metal_fill::read_rules $::env(FILL_RULES)
metal_fill::read_critical $::env(FILL_CRITICAL_NETS)

set tiles {}
set in [open $::env(FILL_TILES)]
while { [gets $in line] >= 0 } {
  if { ![string match "#*" $line] && [llength $line] == 2 } {
    lappend tiles $line
  }
}
close $in

set removed [metal_fill::remove $tiles]
write_def $::env(FILL_BEFORE_DEF)
set start [clock milliseconds]
set added [metal_fill::fill $tiles]
utl::info FLW 1105 [format "Fill: %d tiles, %d old shapes removed, %d drawn in %.1f s." [llength $tiles] \
  $removed $added [expr { ([clock milliseconds] - $start) / 1000.0 }]]
metal_fill::report $::env(FILL_REPORT)
write_db $::env(FILL_RESULT)
