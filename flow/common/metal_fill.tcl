# ----------------------------------------------------------------------------
# metal_fill.tcl
# Metal fill of a routed database, in fixed tiles
# ----------------------------------------------------------------------------
# The fill is drawn as the level's fill rules ask (FILL_RULES), one tile at
# a time. The tiles lie on a fixed grid from the die's lower left corner
# (FILL_TILE_UM), and each is shrunk by half the fill-to-fill spacing of
# the layers filled, so that fill in one tile keeps its spacing to fill in
# the next without seeing it. The fill of a tile follows only from the
# geometry in and around it: the same layout gives the same fill, and a
# change of wiring changes the fill only in the tiles that it crosses.
#
# Keep-outs are drawn for the fill command as shapes of a temporary special
# net, which the command keeps its spacing to, and are removed after:
#   - each macro (SRAM or partition): its outline on every filled layer, but
#     a partition's on TopMetal2, which belongs to the top
#   - each signal pin of the level on its edge: the pin and the track into
#     the core on its own layer and the layers next to it
#   - each spare cell: its outline on Metal1 and Metal2, so that a later
#     metal-only change can still reach the pins
#   - each clock net's wires, widened by the rule's spacing to wires, so
#     that fill keeps twice that spacing to them, on their own layer and on
#     FILL_CLOCK_AROUND layers above and below
#
# Settings from the environment:
#   FILL_RULES          the level's fill rules (JSON)
#   FILL_WORK           folder for the rules of each group of layers
#   FILL_TILE_UM        tile pitch
#   FILL_PIN_DEPTH_UM   depth of a pin's keep-out into the core
#   FILL_PARTITIONS     masters of the partitions (at the top)
#   FILL_CLOCK_AROUND   layers above and below a clock wire kept clear
#   FILL_CRITICAL_*     critical nets kept clear as clock wires (see below)
#   SPARE_PREFIX        name prefix of the spare cells

namespace eval metal_fill {
  variable rules {}
  variable groups {}
  variable keepout_net NULL
  variable critical {}
}

# Reads the rules file: the filled layers, and for each its spacing to
# other fill and to wires, in microns. Layers with the same fill-to-fill
# spacing form a group, which gets a rules file of its own in FILL_WORK,
# so that each group's tiles are shrunk by half its own spacing.
proc metal_fill::read_rules { file } {
  variable rules
  variable groups
  set in [open $file]
  set text [read $in]
  close $in
  set rules [dict create]
  set blocks [dict create]
  foreach { block name fill wire } [regexp -all -inline \
      {"[A-Za-z0-9]+"\s*:\s*\{[^{}]*"name"\s*:\s*"([^"]+)"[^{}]*"non-opc"\s*:\s*\{[^{}]*"space_to_fill"\s*:\s*([0-9.]+)\s*,\s*"space_to_non_fill"\s*:\s*([0-9.]+)\s*\}\s*\}} \
      $text] {
    dict set rules $name [list $fill $wire]
    dict lappend blocks $fill $block
  }
  if { [dict size $rules] == 0 } {
    utl::error FLW 1100 "No layer was read from the fill rules $file."
  }
  file mkdir $::env(FILL_WORK)
  set groups {}
  foreach fill [lsort -real [dict keys $blocks]] {
    set name [file join $::env(FILL_WORK) [format "rules_%.2f.json" $fill]]
    set out [open $name w]
    puts $out "\{\"layers\": \{\n  [join [dict get $blocks $fill] ",\n  "]\n\}\}"
    close $out
    lappend groups [list $name [expr { $fill / 2.0 }]]
  }
  set text {}
  foreach group $groups {
    lappend text "[lindex $group 1] um for [file tail [lindex $group 0]]"
  }
  utl::info FLW 1101 "Fill rules: [join [dict keys $rules] {, }]; tiles shrunk by [join $text {, }]."
}

proc metal_fill::dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Tile {i j} covers [i*pitch, (i+1)*pitch) x [j*pitch, (j+1)*pitch) in
# database units, cut to the die.
proc metal_fill::tile_pitch { } {
  return [dbu $::env(FILL_TILE_UM)]
}

proc metal_fill::all_tiles { } {
  set die [[ord::get_db_block] getDieArea]
  set pitch [tile_pitch]
  set tiles {}
  for { set j 0 } { $j * $pitch < [$die yMax] } { incr j } {
    for { set i 0 } { $i * $pitch < [$die xMax] } { incr i } {
      lappend tiles [list $i $j]
    }
  }
  return $tiles
}

# The tiles that a box in database units touches
proc metal_fill::tiles_of_box { x0 y0 x1 y1 } {
  set pitch [tile_pitch]
  set tiles {}
  for { set j [expr { $y0 / $pitch }] } { $j <= $y1 / $pitch } { incr j } {
    for { set i [expr { $x0 / $pitch }] } { $i <= $x1 / $pitch } { incr i } {
      lappend tiles [list $i $j]
    }
  }
  return $tiles
}

# The area that the fill command is given for a tile, in microns, or ""
proc metal_fill::tile_area { tile shrink } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set pitch [tile_pitch]
  lassign $tile i j
  set x0 [expr { max($i * $pitch, [$die xMin]) }]
  set y0 [expr { max($j * $pitch, [$die yMin]) }]
  set x1 [expr { min(($i + 1) * $pitch, [$die xMax]) }]
  set y1 [expr { min(($j + 1) * $pitch, [$die yMax]) }]
  set s [dbu $shrink]
  if { $x1 - $x0 <= 2 * $s || $y1 - $y0 <= 2 * $s } {
    return ""
  }
  return [list [expr { double($x0 + $s) / $units }] [expr { double($y0 + $s) / $units }] \
            [expr { double($x1 - $s) / $units }] [expr { double($y1 - $s) / $units }]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
proc metal_fill::layer_index { layer } {
  return [$layer getRoutingLevel]
}

proc metal_fill::routing_layer { level } {
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] == $level } {
      return $layer
    }
  }
  return NULL
}

# A wire's keep-out is widened by its own layer's spacing to fill, on the
# layers above and below too, so that fill there keeps that spacing and its
# own beyond the wire's edge. TopMetal1's 3 um would take a band of 12 um
# above every Metal5 wire.
proc metal_fill::wire_spacing { layer } {
  variable rules
  if { [dict exists $rules [$layer getName]] } {
    return [dbu [lindex [dict get $rules [$layer getName]] 1]]
  }
  return [dbu [lindex [dict get $rules Metal2] 1]]
}

proc metal_fill::keepout_box { swire layer x0 y0 x1 y1 } {
  variable rules
  if { $layer == "NULL" || ![dict exists $rules [$layer getName]] } {
    return 0
  }
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
  return 1
}

# Builds the keep-out net and returns the count of its shapes
proc metal_fill::add_keepouts { } {
  variable rules
  variable keepout_net
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set keepout_net [odb::dbNet_create $block FILL_KEEPOUT]
  $keepout_net setSpecial
  set swire [odb::dbSWire_create $keepout_net ROUTED]
  set counts [dict create macro 0 pin 0 spare 0 clock 0]
  set filled {}
  dict for { name spacing } $rules {
    lappend filled [$tech findLayer $name]
  }

  # Macros: SRAMs on every filled layer, partitions below TopMetal2
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set partition [expr { [lsearch -exact $::env(FILL_PARTITIONS) [$master getName]] >= 0 }]
    foreach layer $filled {
      if { $partition && [$layer getName] == "TopMetal2" } {
        continue
      }
      dict incr counts macro [keepout_box $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # The level's pins, with a track into the core
  set die [$block getDieArea]
  set depth [dbu $::env(FILL_PIN_DEPTH_UM)]
  set side [dbu 1.0]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach pinbox [$bpin getBoxes] {
        set layer [$pinbox getTechLayer]
        if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
          continue
        }
        set x0 [expr { [$pinbox xMin] - $side }]
        set y0 [expr { [$pinbox yMin] - $side }]
        set x1 [expr { [$pinbox xMax] + $side }]
        set y1 [expr { [$pinbox yMax] + $side }]
        if { [$pinbox xMin] <= [$die xMin] } { set x1 [expr { [$pinbox xMax] + $depth }] }
        if { [$pinbox xMax] >= [$die xMax] } { set x0 [expr { [$pinbox xMin] - $depth }] }
        if { [$pinbox yMin] <= [$die yMin] } { set y1 [expr { [$pinbox yMax] + $depth }] }
        if { [$pinbox yMax] >= [$die yMax] } { set y0 [expr { [$pinbox yMin] - $depth }] }
        set level [layer_index $layer]
        foreach near [list [expr { $level - 1 }] $level [expr { $level + 1 }]] {
          dict incr counts pin [keepout_box $swire [routing_layer $near] $x0 $y0 $x1 $y1]
        }
      }
    }
  }

  # Spare cells on Metal1 and Metal2
  foreach inst [$block getInsts] {
    if { ![string match "$::env(SPARE_PREFIX)*" [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    foreach name { Metal1 Metal2 } {
      dict incr counts spare [keepout_box $swire [$tech findLayer $name] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Clock wires, widened by the spacing to wires
  set around $::env(FILL_CLOCK_AROUND)
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [$net getWire] == "NULL" } {
      continue
    }
    $shapes begin [$net getWire]
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        continue
      }
      set level [layer_index [$shape getTechLayer]]
      set grow [wire_spacing [$shape getTechLayer]]
      for { set near [expr { $level - $around }] } { $near <= $level + $around } { incr near } {
        set layer [routing_layer $near]
        if { $layer == "NULL" || ![dict exists $rules [$layer getName]] } {
          continue
        }
        dict incr counts clock [keepout_box $swire $layer \
          [expr { [$shape xMin] - $grow }] [expr { [$shape yMin] - $grow }] \
          [expr { [$shape xMax] + $grow }] [expr { [$shape yMax] + $grow }]]
      }
    }
  }
  # Critical nets, as the clock wires
  variable critical
  set around $::env(FILL_CRITICAL_AROUND)
  dict set counts critical 0
  foreach entry $critical {
    lassign $entry name kind
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getWire] == "NULL" } {
      continue
    }
    $shapes begin [$net getWire]
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        continue
      }
      set level [layer_index [$shape getTechLayer]]
      set grow [wire_spacing [$shape getTechLayer]]
      for { set near [expr { $level - $around }] } { $near <= $level + $around } { incr near } {
        set layer [routing_layer $near]
        if { $layer == "NULL" || ![dict exists $rules [$layer getName]] ||
             ($near != $level && $kind != "timing" && [string match "Top*" [$layer getName]]) } {
          continue
        }
        dict incr counts critical [keepout_box $swire $layer \
          [expr { [$shape xMin] - $grow }] [expr { [$shape yMin] - $grow }] \
          [expr { [$shape xMax] + $grow }] [expr { [$shape yMax] + $grow }]]
      }
    }
  }
  utl::info FLW 1102 "Fill keep-outs: [dict get $counts macro] macro, [dict get $counts pin] pin,\
    [dict get $counts spare] spare, [dict get $counts clock] clock and [dict get $counts critical]\
    critical-net shapes."
}

proc metal_fill::remove_keepouts { } {
  variable keepout_net
  if { $keepout_net != "NULL" } {
    odb::dbNet_destroy $keepout_net
    set keepout_net NULL
  }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The tile that a fill shape belongs to, by its lower left corner
proc metal_fill::tile_of_fill { fill } {
  set pitch [tile_pitch]
  set box [$fill getRect]
  return [list [expr { [$box xMin] / $pitch }] [expr { [$box yMin] / $pitch }]]
}

# Removes the fill of the given tiles, or all fill; returns the count
proc metal_fill::remove { { tiles all } } {
  set block [ord::get_db_block]
  set removed 0
  if { $tiles != "all" } {
    set wanted [dict create]
    foreach tile $tiles {
      dict set wanted $tile 1
    }
  }
  foreach fill [$block getFills] {
    if { $tiles == "all" || [dict exists $wanted [tile_of_fill $fill]] } {
      odb::dbFill_destroy $fill
      incr removed
    }
  }
  return $removed
}

# Fills the given tiles, in the order given; returns the count of new shapes
proc metal_fill::fill { tiles } {
  set block [ord::get_db_block]
  set before [llength [$block getFills]]
  add_keepouts
  variable groups
  foreach tile $tiles {
    foreach group $groups {
      lassign $group file shrink
      set area [tile_area $tile $shrink]
      if { $area != "" } {
        density_fill -rules $file -area $area
      }
    }
  }
  remove_keepouts
  return [expr { [llength [$block getFills]] - $before }]
}

# Count and area of the fill on each layer
proc metal_fill::report { file } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count [dict create]
  set area [dict create]
  foreach fill [$block getFills] {
    set name [[$fill getTechLayer] getName]
    set box [$fill getRect]
    dict incr count $name
    if { ![dict exists $area $name] } {
      dict set area $name 0.0
    }
    dict set area $name [expr { [dict get $area $name] + double([$box dx]) * [$box dy] / $units / $units }]
  }
  set out [open $file w]
  puts $out "# generated-by: flow/common/metal_fill.tcl, metal fill of [$block getName]"
  puts $out [format "%-10s %10s %14s" layer shapes area_um2]
  set total_count 0
  set total_area 0.0
  foreach name [lsort [dict keys $count]] {
    puts $out [format "%-10s %10d %14.1f" $name [dict get $count $name] [dict get $area $name]]
    incr total_count [dict get $count $name]
    set total_area [expr { $total_area + [dict get $area $name] }]
  }
  puts $out [format "%-10s %10d %14.1f" total $total_count $total_area]
  close $out
}

# Tiles that each net's wires reach, one net a line, for a later step
# that must know where a net ran before it was changed
proc metal_fill::write_wire_tiles { file } {
  set out [open $file w]
  puts $out "# generated-by: flow/common/metal_fill.tcl, tiles of each net's wires"
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] == "NULL" } {
      continue
    }
    set tiles {}
    $shapes begin [$net getWire]
    while { [$shapes next $shape] } {
      lappend tiles {*}[tiles_of_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    puts $out [list [$net getName] [lsort -unique $tiles]]
  }
  close $out
}

proc metal_fill::read_wire_tiles { file } {
  set tiles [dict create]
  set in [open $file]
  while { [gets $in line] >= 0 } {
    if { ![string match "#*" $line] } {
      dict set tiles [lindex $line 0] [lindex $line 1]
    }
  }
  close $in
  return $tiles
}

# ----------------------------------------------------------------------------
# Critical nets
# ----------------------------------------------------------------------------
# Fill slows every net beside it, and the router's extraction of grounded
# fill took 0.22 ns from the partition's worst path with the kit's Liberty,
# which had 0.10 ns. The nets of every path within FILL_CRITICAL_SLACK_NS
# of the clock at the slow corner, under the flow's constraints with their
# margin for that Liberty, every net of more than FILL_CRITICAL_CAP_PF
# (near the 0.3 pF limit of the larger buffers), and every net of a signal
# port, whose capacitance the level above drives, get the keep-out of a
# clock wire, and the nets of timing paths keep TopMetal1 clear above
# Metal5 too. They are found once, on the layout without fill, and written
# to a file that a later refill reads, so that the same tiles get the same
# fill.
proc metal_fill::find_critical { file } {
  variable critical
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
  }
  set spef [file join $::env(FILL_WORK) slow.spef]
  extract_parasitics -ext_model_file $::env(FILL_RCX_RULES)
  write_spef $spef
  set in [open $spef]
  set text [read $in]
  close $in
  set out [open $spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(FILL_SLOW_CAPACITANCE_SCALE) PF"]
  close $out
  unset text
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]

  set nets [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $::env(FILL_CRITICAL_SLACK_NS)]
  foreach path $paths {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if { $net != "" } {
        dict set nets [get_full_name $net] timing
      }
    }
  }
  set timed [dict size $nets]

  foreach net [get_nets *] {
    if { [get_property $net capacitance] > $::env(FILL_CRITICAL_CAP_PF) &&
         ![dict exists $nets [get_full_name $net]] } {
      dict set nets [get_full_name $net] load
    }
  }
  set loaded [expr { [dict size $nets] - $timed }]

  # Port nets, whose load the level above drives
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net != "NULL" && [$bterm getSigType] ni { POWER GROUND } && ![dict exists $nets [$net getName]] } {
      dict set nets [$net getName] port
    }
  }
  set critical {}
  foreach name [lsort [dict keys $nets]] {
    lappend critical [list $name [dict get $nets $name]]
  }
  set out [open $file w]
  puts $out "# generated-by: flow/common/metal_fill.tcl, nets kept clear of fill, and why"
  foreach entry $critical {
    puts $out $entry
  }
  close $out
  utl::info FLW 1107 "Critical nets: [llength $paths] paths within $::env(FILL_CRITICAL_SLACK_NS) ns give $timed nets,\
    $loaded more are over $::env(FILL_CRITICAL_CAP_PF) pF, [expr { [llength $critical] - $timed - $loaded }] more\
    reach a port."
}

proc metal_fill::read_critical { file } {
  variable critical
  set critical {}
  set in [open $file]
  while { [gets $in line] >= 0 } {
    if { ![string match "#*" $line] && [llength $line] == 2 } {
      lappend critical $line
    }
  }
  close $in
}
