# ----------------------------------------------------------------------------
# fill_repeat.tcl
# Refilled tiles give the same metal fill again
# ----------------------------------------------------------------------------
# FILL_REPEAT_DATABASE names a filled database and FILL_REPEAT_REPORT the
# report; FILL_REPEAT_TILES may name the tiles to refill, as "i j" pairs.
# The fill settings are those of the fill stage. Nothing is written back.
source [file join [file dirname [info script]] metal_fill.tcl]

namespace eval fill_repeat {
  variable lines {}
  variable failures 0
}

proc fill_repeat::say { text } {
  variable lines
  puts $text
  lappend lines $text
}

# Every fill shape as "layer xMin yMin xMax yMax mask opc", sorted
proc fill_repeat::shapes { } {
  set result {}
  foreach fill [[ord::get_db_block] getFills] {
    set box [$fill getRect]
    lappend result [list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                      [$fill maskNumber] [$fill needsOPC]]
  }
  return [lsort $result]
}

proc fill_repeat::tile_of { shape } {
  set pitch [metal_fill::tile_pitch]
  return [list [expr { [lindex $shape 1] / $pitch }] [expr { [lindex $shape 2] / $pitch }]]
}

# Splits shapes into those of the given tiles and the others
proc fill_repeat::split_by_tiles { shapes tiles } {
  set wanted [dict create]
  foreach tile $tiles {
    dict set wanted $tile 1
  }
  set inside {}
  set outside {}
  foreach shape $shapes {
    if { [dict exists $wanted [tile_of $shape]] } {
      lappend inside $shape
    } else {
      lappend outside $shape
    }
  }
  return [list $inside $outside]
}

# Compares two sorted shape lists and reports the first differences
proc fill_repeat::compare { name reference current } {
  variable failures
  if { $reference eq $current } {
    say [format "%-44s same   %8d shapes" $name [llength $reference]]
    return
  }
  incr failures
  array set count {}
  foreach shape $reference {
    incr count($shape)
  }
  foreach shape $current {
    incr count($shape) -1
  }
  set missing {}
  set added {}
  foreach shape [lsort [array names count]] {
    if { $count($shape) > 0 } {
      lappend missing $shape
    } elseif { $count($shape) < 0 } {
      lappend added $shape
    }
  }
  say [format "%-44s DIFFER %8d shapes before, %d after: %d gone, %d new" $name \
         [llength $reference] [llength $current] [llength $missing] [llength $added]]
  set by_tile [dict create]
  foreach shape [concat $missing $added] {
    dict incr by_tile [tile_of $shape]
  }
  set text {}
  dict for { tile number } $by_tile {
    lappend text [format "(%d,%d) %d" {*}$tile $number]
  }
  say "    by tile: [join [lrange $text 0 19] {, }][expr { [dict size $by_tile] > 20 ? ", ..." : "" }]"
  foreach { kind list } [list gone $missing new $added] {
    foreach shape [lrange $list 0 4] {
      say "    $kind in tile [tile_of $shape]: $shape"
    }
  }
}

# Writes the report and ends the session
proc fill_repeat::finish { } {
  variable lines
  variable failures
  if { $failures } {
    say "Result: FAIL, $failures of the checks failed"
  } else {
    say "Result: PASS, the fill repeats shape for shape"
  }
  set out [open $::env(FILL_REPEAT_REPORT) w]
  puts $out "# generated-by: flow/common/fill_repeat.tcl, metal fill repeated on $::env(FILL_REPEAT_DATABASE)"
  puts $out [join $lines "\n"]
  close $out
  exit [expr { $failures ? 1 : 0 }]
}

proc fill_repeat::fault { text } {
  variable failures
  incr failures
  say $text
  finish
}

proc fill_repeat::check_keepouts { } {
  variable failures
  if { [[ord::get_db_block] findNet FILL_KEEPOUT] != "NULL" } {
    incr failures
    say "The keep-out net FILL_KEEPOUT is left in the database."
  }
}

# Default tiles: a block of four at the middle, two corners and an edge
proc fill_repeat::default_tiles { } {
  set last [lindex [metal_fill::all_tiles] end]
  lassign $last columns rows
  set i [expr { $columns / 2 }]
  set j [expr { $rows / 2 }]
  return [list {0 0} [list $i $j] [list [expr { $i + 1 }] $j] [list $i [expr { $j + 1 }]] \
            [list [expr { $i + 1 }] [expr { $j + 1 }]] [list 0 $j] $last]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
proc fill_repeat::run { } {
  variable failures
  read_db $::env(FILL_REPEAT_DATABASE)
  metal_fill::read_rules $::env(FILL_RULES)
  metal_fill::read_critical $::env(FILL_CRITICAL_NETS)
  set block [ord::get_db_block]
  set reference [shapes]
  if { [llength $reference] == 0 } {
    fault "No fill in $::env(FILL_REPEAT_DATABASE): nothing to repeat."
  }

  # Tiles in the fill stage's order
  if { [info exists ::env(FILL_REPEAT_TILES)] && [string trim $::env(FILL_REPEAT_TILES)] != "" } {
    set chosen [split [string trim $::env(FILL_REPEAT_TILES)] ";"]
  } else {
    set chosen [default_tiles]
  }
  set tiles {}
  foreach tile [metal_fill::all_tiles] {
    foreach wanted $chosen {
      if { [lindex $wanted 0] == [lindex $tile 0] && [lindex $wanted 1] == [lindex $tile 1] } {
        lappend tiles $tile
        break
      }
    }
  }
  if { [llength $tiles] != [llength [lsort -unique $chosen]] } {
    fault "Tiles not on the die, or named twice: $chosen"
  }
  lassign [split_by_tiles $reference $tiles] inside outside
  say "Database [$block getName]: $::env(FILL_REPEAT_DATABASE), [llength $reference] fill shapes,\
    [llength [metal_fill::all_tiles]] tiles of $::env(FILL_TILE_UM) um"
  say "Tiles refilled: [join [lmap tile $tiles { format "(%d,%d)" {*}$tile }]] ([llength $inside] shapes)"
  if { [llength $inside] == 0 } {
    fault "The chosen tiles hold no fill, so refilling them shows nothing."
  }

  # Some tiles removed and refilled
  set removed [metal_fill::remove $tiles]
  if { $removed != [llength $inside] } {
    incr failures
    say "Removal took $removed shapes from the chosen tiles, which hold [llength $inside]."
  }
  compare "Other tiles after removal" $outside [shapes]
  metal_fill::fill $tiles
  check_keepouts
  lassign [split_by_tiles [shapes] $tiles] inside_again outside_again
  compare "Refilled tiles" $inside $inside_again
  compare "Other tiles after the refill" $outside $outside_again

  # Every tile removed and refilled
  metal_fill::remove all
  metal_fill::fill [metal_fill::all_tiles]
  check_keepouts
  compare "All tiles refilled" $reference [shapes]
}

# An old report must not stand for a run that stopped
file delete -force $::env(FILL_REPEAT_REPORT)
if { [catch { fill_repeat::run } message] } {
  incr fill_repeat::failures
  fill_repeat::say "The check stopped: $message"
}
fill_repeat::finish
