# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups and their lock
# ----------------------------------------------------------------------------

# Group mix, one of each, by role
set ::spare_mix {
  flop  sg13g2_sdfrbpq_1
  mux   sg13g2_mux2_1
  nand  sg13g2_nand2_1
  nor   sg13g2_nor2_1
  aoi   sg13g2_a21oi_1
  oai   sg13g2_o21ai_1
  xor   sg13g2_xor2_1
  xnor  sg13g2_xnor2_1
  inv   sg13g2_inv_1
  invx4 sg13g2_inv_4
  buf   sg13g2_buf_1
  bufx4 sg13g2_buf_4
  diode sg13g2_antennanp
}

# Inputs tied high. The flop's reset stays inactive, and the NAND and AOI
# inputs share the high tie so that three low ties serve the rest.
set ::spare_high_pins { flop/RESET_B nand/A nand/B aoi/A1 aoi/A2 aoi/B1 }

proc is_spare { inst } {
  return [string match "$::env(SPARE_PREFIX)*" [$inst getName]]
}

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 1000 "Spare master $name is missing."
  }
  return $master
}

# Ties every input pin of a group to tie cells of its own, at most
# SPARE_TIE_FANOUT pins to a cell.
proc tie_group { group cells x y } {
  set block [ord::get_db_block]
  set high {}
  set low {}
  foreach { role inst } $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT" } {
        continue
      }
      if { "$role/[$mterm getName]" in $::spare_high_pins } {
        lappend high $iterm
      } else {
        lappend low $iterm
      }
    }
  }

  set ties {}
  foreach { kind master pin pins } [list high sg13g2_tiehi L_HI $high low sg13g2_tielo L_LO $low] {
    set fanout $::env(SPARE_TIE_FANOUT)
    for { set first 0; set index 0 } { $first < [llength $pins] } { incr first $fanout; incr index } {
      set name "${group}_tie_${kind}_$index"
      set tie [odb::dbInst_create $block [spare_master $master] $name]
      set net [odb::dbNet_create $block "${group}_${kind}_$index"]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins $first [expr { $first + $fanout - 1 }]] {
        $iterm connect $net
      }
      lappend ties $tie
    }
  }
  return $ties
}

# Lays a group out along one row from (x, y), for detailed placement to
# legalize.
proc place_group { group x y } {
  set block [ord::get_db_block]
  set cells {}
  foreach { role master } $::spare_mix {
    lappend cells $role [odb::dbInst_create $block [spare_master $master] "${group}_$role"]
  }
  set insts [concat [dict values $cells] [tie_group $group $cells $x $y]]

  set left $x
  foreach inst $insts {
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    if { [[$inst getMaster] getName] ne [dict get $::spare_mix flop] } {
      $inst setDoNotTouch 1
    }
    incr left [[$inst getMaster] getWidth]
  }
  return [llength $insts]
}

proc group_width {} {
  set width 0
  foreach { role master } $::spare_mix {
    incr width [[spare_master $master] getWidth]
  }
  return [expr { $width + 4 * [[spare_master sg13g2_tielo] getWidth] }]
}

# Moves a group's box out of any macro that it overlaps, up or down. With
# SPARE_ON_MACRO = drop, a group whose centre lies on a macro gives "", as
# does one that finds no place in the core.
proc free_place { x y width macros core } {
  set margin [expr { 4 * [[ord::get_db_tech] getLefUnits] }]
  set height [[spare_master sg13g2_tielo] getHeight]
  set cx [expr { $x + $width / 2 }]
  set cy [expr { $y + $height / 2 }]
  foreach box $macros {
    lassign $box mx0 my0 mx1 my1
    if { $cx >= $mx0 && $cx <= $mx1 && $cy >= $my0 && $cy <= $my1 && $::env(SPARE_ON_MACRO) eq "drop" } {
      return ""
    }
  }
  for { set round 0 } { $round < 4 } { incr round } {
    set moved 0
    foreach box $macros {
      lassign $box mx0 my0 mx1 my1
      if { $x + $width > $mx0 - $margin && $x < $mx1 + $margin &&
           $y + $height > $my0 - $margin && $y < $my1 + $margin } {
        set down [expr { $my0 - $margin - $height }]
        set up [expr { $my1 + $margin }]
        set y [expr { abs($y - $down) <= abs($up - $y) && $down >= [$core yMin] ? $down : $up }]
        set moved 1
      }
    }
    if { !$moved } {
      break
    }
  }
  if { $x < [$core xMin] || $x + $width > [$core xMax] || $y < [$core yMin] ||
       $y + $height > [$core yMax] } {
    return ""
  }
  return [list $x $y]
}

# Spreads groups on a grid of SPARE_PITCH (x and y, um) over the core, and
# adds SPARE_HOTSPOT_GROUPS groups at the centre of the cells that each
# pattern of SPARE_HOTSPOTS names.
proc place_spares {} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getLefUnits]
  set core [$block getCoreArea]
  set width [group_width]

  set macros {}
  set logic_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif { ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" } {
      set logic_area [expr { $logic_area + [$master getWidth] * [$master getHeight] }]
    }
  }

  lassign $::env(SPARE_PITCH) pitch_x pitch_y
  set pitch_x [expr { int($pitch_x * $units) }]
  set pitch_y [expr { int($pitch_y * $units) }]
  set places {}
  for { set y [expr { [$core yMin] + $pitch_y / 2 }] } { $y < [$core yMax] } { incr y $pitch_y } {
    for { set x [expr { [$core xMin] + $pitch_x / 2 - $width / 2 }] } { $x < [$core xMax] } { incr x $pitch_x } {
      lappend places [list grid $x $y]
    }
  }

  foreach pattern $::env(SPARE_HOTSPOTS) {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if { [string match $pattern [string map { \\ {} } [$inst getName]]] } {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] == 0 } {
      utl::error FLW 1001 "Spare hotspot $pattern matches no cell."
    }
    set cx [expr { [tcl::mathfunc::round [expr { [::tcl::mathop::+ {*}$xs] / double([llength $xs]) }]] }]
    set cy [expr { [tcl::mathfunc::round [expr { [::tcl::mathop::+ {*}$ys] / double([llength $ys]) }]] }]
    set step [expr { 2 * [[spare_master sg13g2_tielo] getHeight] }]
    for { set index 0 } { $index < $::env(SPARE_HOTSPOT_GROUPS) } { incr index } {
      set offset [expr { ($index % 2 ? -1 : 1) * (($index + 1) / 2) * 6 * $step }]
      lappend places [list hotspot [expr { $cx - $width / 2 }] [expr { $cy + $offset }]]
    }
  }

  set group 0
  set cells 0
  set spare_area 0.0
  file mkdir [file dirname $::env(SPARE_MAP)]
  set map [open $::env(SPARE_MAP) w]
  puts $map [format "%-14s %-8s %10s %10s" Group Kind X_um Y_um]
  # A grid group moved off a macro is dropped where it lands within half a
  # pitch of a group already placed.
  set spacing [expr { min($pitch_x, $pitch_y) / 2 }]
  set taken {}
  foreach place $places {
    lassign $place kind x y
    set free [free_place $x $y $width $macros $core]
    if { $free eq "" } {
      continue
    }
    set crowded 0
    if { $kind eq "grid" && $free ne [list $x $y] } {
      foreach other $taken {
        if { hypot([lindex $other 0] - [lindex $free 0], [lindex $other 1] - [lindex $free 1]) < $spacing } {
          set crowded 1
        }
      }
    }
    if { $crowded } {
      continue
    }
    lappend taken $free
    lassign $free x y
    set name [format "%s%02d" $::env(SPARE_PREFIX) $group]
    incr cells [place_group $name $x $y]
    puts $map [format "%-14s %-8s %10.2f %10.2f" $name $kind [expr { $x / double($units) }] \
      [expr { $y / double($units) }]]
    incr group
  }
  close $map

  foreach inst [$block getInsts] {
    if { [is_spare $inst] } {
      set master [$inst getMaster]
      set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] }]
    }
  }
  set square [expr { double($units) * $units }]
  utl::info FLW 1002 [format "Spares: %d groups, %d cells, %.0f um2, %.2f%% of %.0f um2 of logic." \
    $group $cells [expr { $spare_area / $square }] [expr { 100.0 * $spare_area / $logic_area }] \
    [expr { $logic_area / $square }]]
  global_connect
}

# Spare flops keep a locked place in place of dont_touch, which stops the
# tree builder. The gates are locked as well, so that no later legalization
# moves a group apart.
proc lock_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_spare $inst] } {
      $inst setPlacementStatus LOCKED
      incr count
    }
  }
  utl::info FLW 1003 "Locked $count spare cells."
}

# Steps that clear dont_touch call this afterwards.
proc protect_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_spare $inst] && [[$inst getMaster] getName] ne [dict get $::spare_mix flop] } {
      $inst setDoNotTouch 1
      incr count
    }
  }
  utl::info FLW 1004 "Set dont_touch on $count spare gates."
}
