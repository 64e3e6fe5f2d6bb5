# ----------------------------------------------------------------------------
# abstract.tcl
# Timing view of one corner, or the LEF abstract
# ----------------------------------------------------------------------------
# Each corner's view is written in a session of its own: with several
# corners loaded, every view takes the slow clock-to-output.
proc given { name } {
  return [expr { [info exists ::env($name)] && $::env($name) != "" }]
}

foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

if { [given VIEW_LEF_FILE] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_FILE)

  # Gate areas on every layer
  # The abstract ties each input pin's gate area to the layer on which the
  # partition's wire reaches the gate. The top's antenna checker then saw no
  # gate below that layer, while sign-off counts the gate on every layer and
  # failed a long Metal3 wire of the top, so the layer is dropped.
  set lef [open $::env(VIEW_LEF_FILE)]
  set text [read $lef]
  close $lef
  set count [regsub -all {ANTENNAGATEAREA ([0-9.]+) LAYER [A-Za-z0-9]+ ;} $text {ANTENNAGATEAREA \1 ;} text]
  set lef [open $::env(VIEW_LEF_FILE) w]
  puts -nonewline $lef $text
  close $lef
  utl::info FLW 995 "Gate areas of $count pin entries hold on every layer."
}

if { [given VIEW_LIBERTY_FILE] } {
  # Parasitics
  # Without extracted parasitics the view is estimated from placement.
  if { [given VIEW_PARASITICS] } {
    read_spef $::env(VIEW_PARASITICS)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }

  # Constraints
  # The SDC has no driving cells, since the model would count the clock
  # port's driver into every arc.
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  if { ![given VIEW_PARASITICS] } {
    estimate_parasitics -placement
  }

  write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(VIEW_LIBERTY_FILE)
}
