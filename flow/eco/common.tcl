# ----------------------------------------------------------------------------
# common.tcl
# Loading, start snapshot and net helpers of the ECO
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ../common/scan.tcl]
source [file join [file dirname [info script]] ../common/timing_report.tcl]
source [file join [file dirname [info script]] ../common/spares.tcl]

set ::eco_dir $::env(ECO_DIR)
set ::eco_flow [file dirname [info script]]
set ::eco_state_masters {sg13g2_*df* sg13g2_dlh* sg13g2_dll* sg13g2_*lgcp* sg13g2_sighold}

# Settings of the place and route tool's own
# A hook may give options for its placement and repair commands, and a
# procedure that sets its repair up once the design is loaded.
set ::eco_placement_options {}
set ::eco_repair_options {}
proc eco_repair_settings { } { }
if { [info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) != "" } {
  source $::env(ECO_REPAIR_HOOK)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
proc eco_load { database } {
  set_thread_count $::env(ECO_THREADS)
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Port budgets count from the mean clock arrival at the registers, so the
# flow's constraints are read as they are behind the clock tree.
proc eco_constraints { } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc eco_save { name } {
  write_db $::eco_dir/$name.odb
  utl::info FLW 950 "ECO step $name saved."
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
proc is_state { inst } {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    return 1
  }
  foreach pattern $::eco_state_masters {
    if { [string match $pattern [$master getName]] } {
      return 1
    }
  }
  return 0
}

proc is_antenna { inst } {
  return [expr { [[$inst getMaster] getType] == "CORE_ANTENNACELL" }]
}

proc is_repeater { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
# Load pins that count against the fanout limit; antenna diodes do not.
proc loads { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![is_antenna [$iterm getInst]] } {
      lappend result $iterm
    }
  }
  return $result
}

proc net_place { net } {
  set source [driver $net]
  if { $source != "" } {
    return [center [$source getInst]]
  }
  set port [lindex [$net getBTerms] 0]
  set box [$port getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nets that carry the same signal as a net: behind buffers, and behind
# pairs of inverters. Delay cells are left out, since they hold hold paths.
proc equal_nets { net } {
  set result {}
  set queue [list $net 0]
  set seen [dict create [$net getId] 1]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current inverted]
    if { !$inverted } {
      lappend result $current
    }
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if { [is_repeater $inst] } {
        set next_inverted $inverted
      } elseif { [is_inverter $inst] } {
        set next_inverted [expr { !$inverted }]
      } else {
        continue
      }
      set next [output_net $inst]
      if { $next != "NULL" && ![dict exists $seen [$next getId]] } {
        dict set seen [$next getId] 1
        lappend queue $next $next_inverted
      }
    }
  }
  return $result
}

# Net of a signal nearest to a place with a load pin to spare. Port nets
# are taken only where nothing else carries the signal, so that ports keep
# their buffers. A clock is taken only from the leaves of its tree, and
# from those that clock cells of the same master where there are such, so
# that a new clock gate sits as deep in the tree as the others.
proc nearest_net { net place limit clock { master "" } } {
  set candidates {}
  set alike {}
  foreach candidate [equal_nets $net] {
    if { [llength [$candidate getBTerms]] > 0 } {
      continue
    }
    if { $clock } {
      set leaf 1
      set same 1
      foreach iterm [loads $candidate] {
        set inst [$iterm getInst]
        if { [is_repeater $inst] || [is_inverter $inst] } {
          set leaf 0
        }
        if { [[$inst getMaster] getName] != $master } {
          set same 0
        }
      }
      if { !$leaf } {
        continue
      }
      if { $same && [llength [loads $candidate]] > 0 } {
        lappend alike $candidate
      }
    }
    lappend candidates $candidate
  }
  if { [llength $alike] > 0 } {
    set candidates $alike
  }
  if { [llength $candidates] == 0 } {
    if { $clock } {
      utl::error FLW 951 "No leaf of the clock tree of [$net getName] is found."
    }
    return $net
  }

  set ranked {}
  foreach candidate $candidates {
    lappend ranked [list [distance [net_place $candidate] $place] $candidate]
  }
  set ranked [lsort -integer -index 0 $ranked]
  foreach entry $ranked {
    if { [llength [loads [lindex $entry 1]]] < $limit } {
      return [lindex $entry 1]
    }
  }
  if { $clock } {
    utl::error FLW 952 "No leaf of the clock tree of [$net getName] has a load pin to spare."
  }
  return [lindex $ranked 0 1]
}

# Removes the logic that drives nothing any more, from the given nets back,
# and returns the names of the removed cells. Antenna diodes on a dead net
# go with it.
proc sweep { nets } {
  set block [ord::get_db_block]
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  set removed {}
  while { [llength $names] > 0 } {
    set names [lassign $names name]
    set net [$block findNet $name]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 || [llength [loads $net]] > 0 } {
      continue
    }
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    set source [driver $net]
    if { $source != "" } {
      set inst [$source getInst]
      if { [is_state $inst] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend names [[$iterm getNet] getName]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
      if { [is_antenna [$iterm getInst]] } {
        lappend removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if { [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Scan inputs of the flops and scan outputs reached from a net, through
# buffers, delay cells and pairs of inverters, which repair puts on a Q
# net that also feeds logic
proc scan_loads { net } {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if { [dict exists $seen [$current getId]] } {
      continue
    }
    dict set seen [$current getId] 1
    foreach port [$current getBTerms] {
      if { !$inverted && [string match "scan_out\\\[*" [$port getName]] } {
        lappend found $port
      }
    }
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] == "SCD" } {
        if { !$inverted } {
          lappend found $iterm
        }
      } elseif { [is_repeater $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
        lappend queue [list [output_net $inst] $inverted]
      } elseif { [is_inverter $inst] } {
        lappend queue [list [output_net $inst] [expr { !$inverted }]]
      }
    }
  }
  return $found
}

proc scan_chains { count } {
  set block [ord::get_db_block]
  set chains {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
      set found [scan_loads $net]
      if { [llength $found] != 1 } {
        utl::error FLW 983 "Scan chain $chain forks or breaks after [llength $flops] flops."
      }
      set next [lindex $found 0]
      if { [string match *dbBTerm $next] } {
        break
      }
      if { [lsearch -exact $flops [$next getInst]] >= 0 } {
        utl::error FLW 987 "Scan chain $chain runs in a loop."
      }
      lappend flops [$next getInst]
      set net [[[$next getInst] findITerm Q] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Start snapshot
# ----------------------------------------------------------------------------
# The start layout is kept as text: each cell with its master and place,
# and each signal net with its pins. Later steps compare with it to hold the
# unchanged cells and to find the nets whose pins changed or moved.
proc write_snapshot { file } {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "# generated-by: flow/eco/common.tcl, cells and nets of the start layout"
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $out [list cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    puts $out [list net [$net getName] [net_pins $net] [wire_shape $net]]
  }
  close $out
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}

# Length and extent of a net's routed wire
proc wire_shape { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc read_snapshot { file } {
  set ::start_cells [dict create]
  set ::start_nets [dict create]
  set ::start_wires [dict create]
  set in [open $file]
  while { [gets $in line] >= 0 } {
    if { [string match "#*" $line] } {
      continue
    }
    if { [lindex $line 0] == "cell" } {
      dict set ::start_cells [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set ::start_nets [lindex $line 1] [lindex $line 2]
      dict set ::start_wires [lindex $line 1] [lindex $line 3]
    }
  }
  close $in
}

# A start cell is unchanged while it keeps its master and place.
proc is_unchanged { inst } {
  set name [$inst getName]
  if { ![dict exists $::start_cells $name] } {
    return 0
  }
  lassign [dict get $::start_cells $name] master x y orient
  lassign [$inst getLocation] now_x now_y
  return [expr { $master == [[$inst getMaster] getName] && $x == $now_x && $y == $now_y
                 && $orient == [$inst getOrient] }]
}

# Nets whose pins differ from the start, or sit on a changed cell.
proc changed_nets { } {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $::start_nets $name] || [dict get $::start_nets $name] != [net_pins $net] } {
      lappend result $net
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![is_unchanged [$iterm getInst]] } {
        lappend result $net
        break
      }
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Held cells
# ----------------------------------------------------------------------------
# Holds the unchanged start cells and the pins while new and resized cells
# are legalized. Spreading places the new cells among the held ones first,
# from where they stand.
proc place_changed { spread } {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [is_unchanged $inst] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set pins {}
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      lappend pins $pin [$pin getPlacementStatus]
      $pin setPlacementStatus LOCKED
    }
  }

  if { $spread } {
    global_placement -incremental
  }
  detailed_placement
  if { $spread } {
    improve_placement {*}$::eco_placement_options
  }

  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach { pin status } $pins {
    $pin setPlacementStatus $status
  }
  check_placement
}

# Repairs may change only new cells and the nets whose pins changed. The
# held cells are also locked in place, since repairs otherwise move cells
# under dont_touch to make room.
proc hold_unchanged { hold } {
  set block [ord::get_db_block]
  if { $hold } {
    set ::held_cells {}
    foreach inst [$block getInsts] {
      if { [is_unchanged $inst] } {
        $inst setDoNotTouch 1
        if { [$inst getPlacementStatus] == "PLACED" } {
          $inst setPlacementStatus LOCKED
          lappend ::held_cells $inst
        }
      }
    }
    set changed [dict create]
    foreach net [changed_nets] {
      dict set changed [$net getId] 1
    }
    foreach net [$block getNets] {
      if { ![$net isSpecial] && ![dict exists $changed [$net getId]] } {
        $net setDoNotTouch 1
      }
    }
  } else {
    foreach inst [$block getInsts] {
      $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
      $net setDoNotTouch 0
    }
    foreach inst $::held_cells {
      $inst setPlacementStatus PLACED
    }
    protect_spares
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Input pins of state cells and output ports that changed nets reach
# through logic, by their names in the timer
proc changed_ends { } {
  set ends [dict create]
  set queue [changed_nets]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach port [$net getBTerms] {
      dict set ends [$port getName] 1
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if { [is_state $inst] } {
        dict set ends [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $ends
}

# Takes the ends that no change reaches out of timing and returns them.
# Their paths are held as they are routed, and the repair goes by the
# worst end, which would else be one that it may not change.
proc ignore_unchanged_ends { } {
  set ends [changed_ends]
  set ignored {}
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    if { ![dict exists $ends [string map {\\ {}} [get_full_name $pin]]] } {
      lappend ignored $pin
    }
  }
  set_false_path -to $ignored
  utl::info FLW 956 "[llength $ignored] ends that no change reaches are left out of the repair."
  return $ignored
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
# Table of the cells added, removed, resized and moved since the start
proc write_changes { file } {
  set block [ord::get_db_block]
  set now [dict create]
  set out [open $file w]
  puts $out "# generated-by: flow/eco/common.tcl, cells changed since the start layout"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if { ![dict exists $::start_cells $name] } {
      puts $out [list added $name [[$inst getMaster] getName]]
      continue
    }
    lassign [dict get $::start_cells $name] master x y orient
    lassign [$inst getLocation] now_x now_y
    if { $master != [[$inst getMaster] getName] } {
      puts $out [list resized $name $master [[$inst getMaster] getName]]
    }
    if { $x != $now_x || $y != $now_y || $orient != [$inst getOrient] } {
      puts $out [list moved $name $master]
    }
  }
  dict for { name fields } $::start_cells {
    if { ![dict exists $now $name] } {
      puts $out [list removed $name [lindex $fields 0]]
    }
  }

  # Nets of the start whose pins stayed but whose wires the router moved
  set changed [dict create]
  foreach net [changed_nets] {
    dict set changed [$net getName] 1
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net isSpecial] || [dict exists $changed $name] || ![dict exists $::start_wires $name] } {
      continue
    }
    if { [dict get $::start_wires $name] != [wire_shape $net] } {
      puts $out [list rerouted $name]
    }
  }
  close $out
}

# Start cells that the ECO removed or moved, as a sign-off include. Fill
# cells are placed anew and are not listed.
proc write_frozen { file } {
  set block [ord::get_db_block]
  set names {}
  set db [ord::get_db]
  dict for { name fields } $::start_cells {
    lassign $fields master x y orient
    if { [[$db findMaster $master] getType] == "CORE_SPACER" } {
      continue
    }
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      lappend names $name
      continue
    }
    lassign [$inst getLocation] now_x now_y
    if { $x != $now_x || $y != $now_y || $orient != [$inst getOrient] } {
      lappend names $name
    }
  }
  set out [open $file w]
  puts $out "# generated-by: flow/eco/common.tcl, start cells that the ECO removed or moved"
  puts $out "\[frozen\]"
  puts $out "except = \["
  foreach name [lsort $names] {
    puts $out "  '$name',"
  }
  puts $out "\]"
  close $out
}
