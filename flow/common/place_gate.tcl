# ----------------------------------------------------------------------------
# place_gate.tcl
# Setup faults that stop the flow after placement
# ----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

set faults 0
proc fault { text } {
  global faults
  puts "GATE FAIL $text"
  incr faults
}

# Constraints that match nothing
utl::teeStringBegin
read_sdc $::env(MODE_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if { [regexp {STA-03(6[0-9]|7[0-9])|STA-0471|not found} $line] } {
    fault "constraint: [string trim $line]"
  }
}

# Unconstrained endpoints
# Spare flops have their clock pin tied low, so they alone may stand in the
# list of unclocked registers.
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set heading ""
set spares 0
foreach line [split $setup_log "\n"] {
  if { [regexp {There (are|is) ([0-9]+) (unconstrained endpoint|unclocked register|input port|output port)} $line \
          -> verb count kind] } {
    set heading $line
    if { $kind ne "unclocked register" } {
      fault "timing: [string trim $line]"
    }
  } elseif { [string match "*unclocked register*" $heading] && [regexp {^  (\S+)$} $line -> pin] } {
    if { [string match "$::env(SPARE_PREFIX)*" $pin] } {
      incr spares
    } else {
      fault "timing: unclocked register pin $pin"
    }
  }
}
puts "GATE NOTE $spares spare flop clock pins tied low"

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED PLACED} } {
    fault "macro $name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fault "macro $name lies outside the die"
  }
  set origin [$inst getOrigin]
  if { [lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0 } {
    fault "macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] != $::env(MACRO_ORIENT) } {
    fault "macro $name has orientation [$inst getOrient]"
  }
}

# Supply connections
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || ![$net isSpecial] } {
      incr unconnected
      if { $unconnected <= 10 } {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if { $unconnected > 10 } {
  fault "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}

if { $faults > 0 } {
  puts "GATE FAIL $faults faults in [file tail $::env(MODE_SDC)]"
  exit 1
}
puts "GATE PASS [file tail $::env(MODE_SDC)]"
