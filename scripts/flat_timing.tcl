# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its partitions
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Every input comes from the environment, as flat.mk sets it.
proc fail {message} {
  puts stderr "flat_timing: $message"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} { fail "cannot read $file" }
  }
  return $files
}

set step      [require FLAT_STEP]
set corner    [require FLAT_CORNER]
set mode      [require FLAT_MODE]
set top       [require FLAT_TOP]
set partition [require FLAT_PARTITION]
set instances [require FLAT_INSTANCES]
set out       [require FLAT_OUT]
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach liberty [require_files [require FLAT_LIBERTY]] {
  read_liberty $liberty
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc read_parasitics {with_partitions} {
  read_spef [require_files [require FLAT_TOP_SPEF]]
  if {!$with_partitions} return
  set spef [require_files [require FLAT_PARTITION_SPEF]]
  foreach instance $::instances {
    read_spef -path $instance $spef
  }
}

proc worst {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 6]
  if {![regexp {(-?[0-9.]+(?:e-?[0-9]+)?)\s*$} $text -> slack]} { return none }
  return $slack
}

proc paths {side file args} {
  report_checks -path_delay $side -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 {*}$args > $file.rpt
  report_checks -path_delay $side -sort_by_slack -format json {*}$args > $file.json
}

# Decision-error loop
# Each partition's filtered_* outputs enter the polarization path, and the
# error broadcast of that path returns to the error_* inputs of both of its
# partitions. The register stages of the path between are timed on their own.
proc loop_paths {folder} {
  file mkdir $folder
  foreach instance $::instances {
    foreach {segment pins} [list out $instance/filtered_* in $instance/error_*] {
      set through [get_pins $pins]
      paths max $folder/setup_${instance}_$segment -through $through -group_path_count 1
      paths min $folder/hold_${instance}_$segment  -through $through -group_path_count 1
    }
  }

  set stages {}
  foreach cell [all_registers -cells] {
    dict lappend stages [lindex [split [get_full_name $cell] .] 0] $cell
  }
  foreach path {u_path_h u_path_v} {
    if {![dict exists $stages $path]} { fail "no registers in $path" }
    set registers [dict get $stages $path]
    paths max $folder/setup_${path}_inside -from $registers -to $registers -group_path_count 1
    paths min $folder/hold_${path}_inside  -from $registers -to $registers -group_path_count 1
  }
}

proc analysis_settings {} {
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# The place and route tool returns 0 where nothing was linked, and OpenSTA
# raises an error.
proc link {top} {
  if {[catch {link_design $top} result] || $result eq "0"} { fail "$top did not link: $result" }
}

# The port budgets count from the mean clock arrival, which the SDC's
# helper measures only once the tree is marked as built.
proc source_sdc {} {
  set ::clock_tree_built 1
  set sdc [require_files [require FLAT_SDC]]
  if {[catch {uplevel #0 [list source $sdc]} message]} { fail "$sdc: $message" }
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The SDC's helper sets each port budget against the mean clock arrival at
# the level's own registers, and a flat design would add the partitions'
# registers to that mean. The SDC is therefore resolved on the top with the
# partitions' timing views, as sign-off times the top, and written out with
# its reference pins for the flat session.
if {$step eq "ports"} {
  read_liberty [require_files [require FLAT_PARTITION_VIEW]]
  read_verilog [require_files [lindex [require FLAT_NETLISTS] end]]
  link $top
  read_parasitics 0
  source_sdc
  analysis_settings
  read_parasitics 0
  write_sdc -no_timestamp $out/ports.sdc

  set facts [open $out/views.tsv w]
  puts $facts "worst_setup\t[worst max]"
  puts $facts "worst_hold\t[worst min]"
  close $facts
  paths max $out/views_setup -group_path_count 5
  paths min $out/views_hold  -group_path_count 5
  loop_paths $out/views_loop
  puts "flat_timing: port budgets of $mode at $corner written"
  exit 0
}
if {$step ne "flat"} { fail "unknown FLAT_STEP $step" }

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
foreach netlist [require_files [require FLAT_NETLISTS]] {
  read_verilog $netlist
}
link $top

# Each partition must be linked as its netlist, and every leaf cell must
# have a Liberty view, since a cell without one is an empty box whose
# paths vanish without an error.
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} { fail "no instance $instance in $top" }
  if {[get_property $cell ref_name] ne $partition || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked to the netlist of $partition"
  }
}
set masters {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  dict incr masters [get_property $cell ref_name]
}
set boxes {}
dict for {master count} $masters {
  if {![llength [get_lib_cells -quiet */$master]]} { lappend boxes "$master ($count)" }
}
if {[llength $boxes]} { fail "cells without a Liberty view: [join $boxes {, }]" }
set leaf_count [tcl::mathop::+ {*}[dict values $masters]]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
read_parasitics 1

# The helper's arrival search keeps each net's reduced model from before the
# SDC set the port loads, so the parasitics are read once more after it.
set reference [expr {[info exists ::env(FLAT_PORT_REFERENCE)] ? $::env(FLAT_PORT_REFERENCE) : "top"}]
if {$reference eq "flat"} {
  source_sdc
  analysis_settings
  read_parasitics 1
} else {
  read_sdc [require_files [require FLAT_PORT_SDC]]
  analysis_settings
}
write_sdc -no_timestamp $out/effective.sdc

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics counts only where its net has a load, so
# unread ports and unused macro outputs are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  # A port's net carries its name, and OpenSTA takes no port in -of_objects.
  set driver [get_pins -quiet $name]
  set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
set references {}
set file [open $out/effective.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} { dict set references $pin 1 }
}
close $file

set facts [open $out/facts.tsv w]
puts $facts "tool\t[file tail [info nameofexecutable]]"
puts $facts "liberty\t[join $::env(FLAT_LIBERTY) { }]"
puts $facts "corner\t$corner"
puts $facts "mode\t$mode"
puts $facts "port_reference\t$reference"
puts $facts "leaf_cells\t$leaf_count"
puts $facts "unannotated\t[llength $unannotated]\t[join $unannotated { }]"
puts $facts "reference_pins\t[join [dict keys $references] { }]"
puts $facts "worst_setup\t[worst max]"
puts $facts "worst_hold\t[worst min]"

# Clock arrival at the register and macro clock pins of each level
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set unreached {}
  foreach pin [get_pins -of_objects [all_registers -clock $name] -filter "is_clock==1"] {
    set pin_name [get_full_name $pin]
    set level top
    foreach instance $instances {
      if {[string match "$instance/*" $pin_name]} { set level $instance }
    }
    # The SRAMs' BIST clock pins are tied off, so the clock reaches them
    # with no finite arrival. They are counted apart.
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      dict incr unreached $level
      continue
    }
    dict lappend arrivals $level $arrival
  }
  dict for {level values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $facts [format "clock_arrival\t%s\t%s\t%d\t%.4f\t%.4f\t%.4f" $name $level [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  }
  dict for {level count} $unreached {
    puts $facts "clock_unreached\t$name\t$level\t$count"
  }
}
close $facts

paths max $out/setup -group_path_count 5
paths min $out/hold  -group_path_count 5

loop_paths $out/loop

puts "flat_timing: $mode at $corner timed"
