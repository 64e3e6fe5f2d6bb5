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

# ----------------------------------------------------------------------------
# Fill on the way
# ----------------------------------------------------------------------------
# The metal fill of every tile that a changed net's guides, cells or old
# wires reach is removed ahead of the route. Tiles that its new wires reach beyond
# those lose their fill after the route. The fill step draws the fill of
# all of them again, and of no other tile.
source [file join $::eco_flow ../common/metal_fill.tcl]

proc box_tiles { box } {
  return [metal_fill::tiles_of_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc way_tiles { names } {
  set tiles {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    foreach guide [$net getGuides] {
      lappend tiles {*}[box_tiles [$guide getBox]]
    }
    foreach iterm [$net getITerms] {
      lappend tiles {*}[box_tiles [[$iterm getInst] getBBox]]
    }
  }
  return [lsort -unique $tiles]
}

proc wire_tiles { names } {
  set tiles {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if { $wire == "NULL" } {
      continue
    }
    $shapes begin $wire
    while { [$shapes next $shape] } {
      lappend tiles {*}[metal_fill::tiles_of_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort -unique $tiles]
}

set cleared [way_tiles $open]
set start_wires [metal_fill::read_wire_tiles $::eco_dir/start_wires.txt]
foreach name $open {
  if { [dict exists $start_wires $name] } {
    lappend cleared {*}[dict get $start_wires $name]
  }
}
set cleared [lsort -unique $cleared]
utl::info FLW 1025 "[metal_fill::remove $cleared] fill shapes removed from [llength $cleared] tiles on the\
  changed nets' way."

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

# Tiles to fill again
set crossed [wire_tiles $open]
set beyond {}
foreach tile $crossed {
  if { [lsearch -exact $cleared $tile] < 0 } {
    lappend beyond $tile
  }
}
utl::info FLW 1026 "[metal_fill::remove $beyond] fill shapes removed from [llength $beyond] tiles that the\
  new wires reach beyond their guides."
set refill [open $::eco_dir/fill_tiles.txt w]
puts $refill "# generated-by: flow/meco/route.tcl, tiles whose metal fill is drawn again"
foreach tile [lsort -unique [concat $cleared $beyond]] {
  puts $refill $tile
}
close $refill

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
