# ----------------------------------------------------------------------------
# route.tcl
# Routing of the nets that the edit changed
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ../eco/common.tcl]

eco_load $::eco_dir/1_edit.odb
read_snapshot $::eco_dir/start.txt
eco_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
# Every net whose pins stayed is held as fixed wiring, so that the router
# routes around its wires. Under dont_touch alone the router still moved
# two held nets to make way. The changed nets lose their wires and are
# routed anew on the guides of the edit step.
proc hold_wiring { } {
  set changed [dict create]
  foreach net [changed_nets] {
    dict set changed [$net getId] 1
  }
  set held 0
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [dict exists $changed [$net getId]] } {
      $net setDoNotTouch 0
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      lappend open [$net getName]
    } else {
      $net setDoNotTouch 1
      $net setWireType FIXED
      incr held
    }
  }
  utl::info FLW 1020 "Routing [llength $open] changed nets around $held held nets."
  return $open
}

set route_args [list -output_drc $::eco_dir/route/drc.rpt -verbose 1]
file mkdir $::eco_dir/route

set open [hold_wiring]
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# A new net that breaks the antenna rule takes the diode of the nearest
# spare group, and is routed again.
proc antenna_nets { file } {
  check_antennas -report_file $file
  set nets {}
  set in [open $file]
  while { [gets $in line] >= 0 } {
    if { [regexp {^\s*Net:?\s+(\S+)} $line -> name] } {
      lappend nets $name
    }
  }
  close $in
  return [lsort -unique $nets]
}

set log [open $::eco_dir/edits.txt a]
for { set round 0 } { $round < 3 } { incr round } {
  set faults [antenna_nets $::eco_dir/route/antennas_$round.txt]
  if { [llength $faults] == 0 } {
    break
  }
  foreach name $faults {
    set net [$block findNet $name]
    if { [lsearch -exact $open $name] < 0 } {
      utl::error FLW 1021 "Held net $name breaks the antenna rule."
    }
    set best ""
    foreach inst [$block getInsts] {
      if { [is_spare $inst] && [string match "*_diode" [$inst getName]] &&
           [string match "*_low_*" [[[$inst findITerm A] getNet] getName]] } {
        set span [distance [center $inst] [net_place $net]]
        if { $best == "" || $span < [lindex $best 0] } {
          set best [list $span $inst]
        }
      }
    }
    if { $best == "" } {
      utl::error FLW 1022 "No spare diode is left for $name."
    }
    set diode [lindex $best 1]
    set tie [[$diode findITerm A] getNet]
    [$diode findITerm A] disconnect
    [$diode findITerm A] connect $net
    puts $log [list use [$diode getName] sg13g2_antennanp "antenna diode of $name"]
    puts $log [list break [$diode getName]/A [$tie getName]]
    puts $log [list make [$diode getName]/A $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
close $log
set left [antenna_nets $::eco_dir/route/antennas.txt]
if { [llength $left] > 0 } {
  utl::warn FLW 1023 "Antenna faults are left on [join $left { }]."
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    $net setWireType ROUTED
  }
}
check_placement
write_changes $::eco_dir/changes.txt
utl::info FLW 1024 "[llength $open] nets routed anew: [join [lsort $open] { }]"
write_sdc $::eco_dir/2_route.sdc
eco_save 2_route
