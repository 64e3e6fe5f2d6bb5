# ----------------------------------------------------------------------------
# synth_boxed.tcl
# Partition synthesis with some modules left as boxes
# ----------------------------------------------------------------------------
# The partition's own script runs unchanged, but its read of the sources
# leaves the modules of SYNTH_BOX_MODULES as boxes. Each of these is
# synthesized alone as its own top, and the two netlists together make
# the partition.
rename read_rtl read_rtl_whole
proc read_rtl {args} {
  set boxes {}
  foreach module $::env(SYNTH_BOX_MODULES) {
    lappend boxes -blackbox $module
  }
  read_rtl_whole {*}$boxes {*}$args
}

source [file join [file dirname [info script]] .. synth.tcl]
