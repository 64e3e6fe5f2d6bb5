# ----------------------------------------------------------------------------
# fill_power.tcl
# Workload power of a level on given parasitics
# ----------------------------------------------------------------------------
# Sign-off's extraction leaves the metal fill out, so its power is that of
# the unfilled layout. This session takes the same workload activity and
# port loads from a sign-off run and the parasitics of another extraction,
# and writes the power of each cell in sign-off's table form.
foreach name { POWER_LIBERTY POWER_DATABASE POWER_SPEF POWER_RUN POWER_TABLE } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts stderr "fill_power: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(POWER_LIBERTY) $::env(POWER_DATABASE) $::env(POWER_SPEF) \
                $::env(POWER_RUN)/power/ports.sdc $::env(POWER_RUN)/activity/activity.tcl] {
  if { ![file readable $file] } {
    puts stderr "fill_power: cannot read $file"
    exit 1
  }
}

foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_db $::env(POWER_DATABASE)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_RUN)/power/ports.sdc
# Workload activity
# The run's activity file ends in commands of its own timer; only its table
# of transitions per second and duty by pin and port is read here.
namespace eval ::so {}
set activity [open $::env(POWER_RUN)/activity/activity.tcl]
set entries 0
while { [gets $activity line] >= 0 } {
  if { [string match {set "::so::activity(*} $line] } {
    eval $line
    incr entries
  }
}
close $activity
if { $entries == 0 } {
  puts stderr "fill_power: no activity in $::env(POWER_RUN)/activity/activity.tcl"
  exit 1
}
set annotated 0
foreach { objects option } [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if { [info exists ::so::activity($name)] } {
      lassign $::so::activity($name) density duty
      set_power_activity $option $object -density [expr { $density * 1e-9 }] -duty $duty
      incr annotated
    }
  }
}
puts "fill_power: $annotated of $entries pins and ports annotated"

# Cell table
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr { $total + [lindex $power 3] }]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
puts [format "fill_power: total %.3f mW on %s" [expr { $total * 1e3 }] $::env(POWER_SPEF)]
