# ----------------------------------------------------------------------------
# netlist.tcl
# Changed cones copied into the routed layout
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

eco_load $::env(ECO_START)
set block [ord::get_db_block]

# Metal fill off
# The start is the filled partition. Its fill goes first, so that the new
# cells and wires never meet old fill; the fill step draws it all again.
source [file join $::eco_flow ../common/metal_fill.tcl]
utl::info FLW 1106 "[metal_fill::remove all] metal fill shapes of the start removed."
set db [ord::get_db]
set ::fanout_limit $::env(ECO_MAX_FANOUT)
write_snapshot $::eco_dir/start.txt

global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set cells [dict create]
set endpoints {}
set patch [open $::env(ECO_PATCH)]
while { [gets $patch line] >= 0 } {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    cell -
    register {
      set pins [dict create]
      foreach field [lrange $fields 3 end] {
        if { ![regexp {^([^=]+)=(.+)$} $field -> pin reference] } {
          utl::error FLW 961 "Patch field $field is not PIN=REFERENCE."
        }
        dict set pins $pin $reference
      }
      dict set cells [lindex $fields 1] [list [lindex $fields 2] $pins]
    }
    endpoint {
      lappend endpoints [lrange $fields 1 3]
    }
    default {
      if { ![string match "#*" [lindex $fields 0]] } {
        utl::error FLW 962 "Patch line is not read: $line"
      }
    }
  }
}
close $patch
utl::info FLW 963 "Patch of [dict size $cells] cells and [llength $endpoints] endpoints."

# ----------------------------------------------------------------------------
# Old cones
# ----------------------------------------------------------------------------
set old_nets {}
foreach endpoint $endpoints {
  lassign $endpoint name pin reference
  set inst [$block findInst $name]
  if { $name == "PORT" || $inst == "NULL" } {
    utl::error FLW 964 "Endpoint $name/$pin is not a cell of the start layout."
  }
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    lappend old_nets [$iterm getNet]
  }
  $iterm disconnect
}
set removed [sweep $old_nets]
utl::info FLW 965 "Removed [llength $removed] cells of the old cones."

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# Flops take their scan twin, as the flow's swap after the floorplan does.
dict for { name record } $cells {
  lassign $record master_name pins
  if { [dict exists $::scan_twins $master_name] } {
    set master_name [dict get $::scan_twins $master_name]
  }
  set master [$db findMaster $master_name]
  if { $master == "NULL" || [$block findInst $name] != "NULL" } {
    utl::error FLW 966 "Cell $name of $master_name cannot be made."
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for { pin reference } $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 967 "$master_name has no pin $pin."
    }
    if { [$iterm isOutputSignal] } {
      set net_name [string range $reference 4 end]
      if { ![string match net:* $reference] || [$block findNet $net_name] != "NULL" } {
        utl::error FLW 968 "Output $name/$pin cannot drive $reference."
      }
      $iterm connect [odb::dbNet_create $block $net_name]
    }
  }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Each new cell goes to the mean of its neighbours, in rounds: the start
# cells that it reads or feeds, and the other cells on its nets. Ports, ties
# and the clock pull no cell. These places choose the nets that the new
# cells read, and the placement step spreads the cells from them.
set members [dict create]
set cell_nets [dict create]
set anchors [dict create]
dict for { name record } $cells {
  dict set cell_nets $name {}
  dict set anchors $name {}
  dict for { pin reference } [lindex $record 1] {
    if { [string match net:* $reference] } {
      dict lappend members [string range $reference 4 end] $name
      dict lappend cell_nets $name [string range $reference 4 end]
    } elseif { [string match pin:* $reference] } {
      set source [string range $reference 4 [string last / $reference]-1]
      dict lappend anchors $name [center [$block findInst $source]]
    }
  }
}
set fixed [dict create]
foreach endpoint $endpoints {
  lassign $endpoint name pin reference
  if { [string match net:* $reference] } {
    dict lappend fixed [string range $reference 4 end] [center [$block findInst $name]]
  }
}

proc mean { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

set middle [mean [concat {*}[dict values $anchors]]]
foreach name [dict keys $cells] {
  set points [dict get $anchors $name]
  set place($name) [expr { [llength $points] > 0 ? [mean $points] : $middle }]
}

for { set round 0 } { $round < $::env(ECO_PLACE_ROUNDS) } { incr round } {
  set totals [dict create]
  dict for { net names } $members {
    set points {}
    foreach name $names {
      lappend points $place($name)
    }
    if { [dict exists $fixed $net] } {
      lappend points {*}[dict get $fixed $net]
    }
    lassign [mean $points] x y
    dict set totals $net [list [expr { $x * [llength $points] }] [expr { $y * [llength $points] }] \
      [llength $points]]
  }
  foreach name [dict keys $cells] {
    lassign $place($name) own_x own_y
    set points [dict get $anchors $name]
    foreach net [dict get $cell_nets $name] {
      lassign [dict get $totals $net] net_x net_y count
      if { $count > 1 } {
        lappend points [list [expr { ($net_x - $own_x) / ($count - 1) }] \
          [expr { ($net_y - $own_y) / ($count - 1) }]]
      }
    }
    set next($name) [expr { [llength $points] > 0 ? [mean $points] : $place($name) }]
  }
  array set place [array get next]
}

set core [$block getCoreArea]
foreach name [dict keys $cells] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign $place($name) x y
  set x [expr { min(max(int($x - [$master getWidth] / 2), [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(int($y - [$master getHeight] / 2), [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Each read of a start signal takes the nearest net that carries it with a
# load pin to spare. Each tied pin gets its own tie cell beside it, as the
# flow gives them.
proc tie_net { inst pin master_name } {
  set block [ord::get_db_block]
  set name "[$inst getName]_${pin}_tie"
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign [$inst getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  return $net
}

proc resolve { reference inst pin } {
  set block [ord::get_db_block]
  set clock [expr { [[[$inst findITerm $pin] getMTerm] getSigType] == "CLOCK" }]
  switch -glob -- $reference {
    net:* {
      set net [$block findNet [string range $reference 4 end]]
    }
    pin:* {
      set split [string last / $reference]
      set source [$block findInst [string range $reference 4 $split-1]]
      set net [[$source findITerm [string range $reference $split+1 end]] getNet]
      if { $net == "NULL" } {
        utl::error FLW 969 "Source $reference drives no net."
      }
      set net [nearest_net $net [center $inst] $::fanout_limit $clock [[$inst getMaster] getName]]
    }
    port:* {
      set net [[$block findBTerm [string range $reference 5 end]] getNet]
      set net [nearest_net $net [center $inst] $::fanout_limit $clock [[$inst getMaster] getName]]
    }
    tie:* {
      set net [tie_net $inst $pin [string range $reference 4 end]]
    }
    const:1 {
      set net [tie_net $inst $pin [lindex $::env(ECO_TIE_CELLS) 0]]
    }
    const:0 {
      set net [tie_net $inst $pin [lindex $::env(ECO_TIE_CELLS) 1]]
    }
    default {
      utl::error FLW 970 "Reference $reference is not known."
    }
  }
  if { $net == "NULL" } {
    utl::error FLW 971 "Reference $reference has no net."
  }
  return $net
}

dict for { name record } $cells {
  set inst [$block findInst $name]
  dict for { pin reference } [lindex $record 1] {
    set iterm [$inst findITerm $pin]
    if { ![$iterm isOutputSignal] } {
      $iterm connect [resolve $reference $inst $pin]
    }
  }
  set enable [$inst findITerm SCE]
  if { [is_scan_flop $inst] && [$enable getNet] == "NULL" } {
    $enable connect [resolve port:scan_en $inst SCE]
  }
}

foreach endpoint $endpoints {
  lassign $endpoint name pin reference
  set inst [$block findInst $name]
  [$inst findITerm $pin] connect [resolve $reference $inst $pin]
}

global_connect
global_route -end_incremental
eco_save 1_netlist
