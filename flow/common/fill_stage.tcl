# ----------------------------------------------------------------------------
# fill_stage.tcl
# Metal fill stage: the routed database filled in every tile
# ----------------------------------------------------------------------------
# FILL_START names the routed database and FILL_RESULT the filled one.
# Fill already in the start database is removed first, so that a tile is
# never filled over old fill. The layout without fill goes to
# FILL_BEFORE_DEF, for the comparison with the final one, the nets kept
# clear to FILL_CRITICAL_NETS, and the count and area of the fill by layer
# to FILL_REPORT.
source [file join [file dirname [info script]] metal_fill.tcl]

read_db $::env(FILL_START)
metal_fill::read_rules $::env(FILL_RULES)
set removed [metal_fill::remove all]
write_def $::env(FILL_BEFORE_DEF)
metal_fill::find_critical $::env(FILL_CRITICAL_NETS)
set start [clock milliseconds]
set added [metal_fill::fill [metal_fill::all_tiles]]
utl::info FLW 1103 [format "Fill: %d old shapes removed, %d drawn in %.1f s." $removed $added \
  [expr { ([clock milliseconds] - $start) / 1000.0 }]]
metal_fill::report $::env(FILL_REPORT)
write_db $::env(FILL_RESULT)
