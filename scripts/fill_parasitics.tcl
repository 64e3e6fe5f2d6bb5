# ----------------------------------------------------------------------------
# fill_parasitics.tcl
# Level parasitics under a chosen metal fill treatment
# ----------------------------------------------------------------------------
proc fail {message} {
  puts stderr "fill_parasitics: $message"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return $::env($name)
}

set treatment [require FILL_PARASITICS_TREATMENT]
set out       [require FILL_PARASITICS_OUT]
set rules     [require RCX_RULES]
set scales    [require SPEF_CAPACITANCE_SCALES]
if {$treatment ni {none drawn grounded floating}} { fail "unknown treatment $treatment" }
file mkdir $out

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
read_db [require FILL_PARASITICS_ODB]
set block [ord::get_db_block]
set fills [$block getFills]

# The final report extracts after the routing obstructions are deleted.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Fill treatment
# ----------------------------------------------------------------------------
set count [dict create]
foreach fill $fills {
  dict incr count [[$fill getTechLayer] getName]
}

# Drawn fill is left as the final report extracts it.

# Removed
if {$treatment eq "none"} {
  foreach fill $fills {
    odb::dbFill_destroy $fill
  }
}

# Tied to the ground net
if {$treatment eq "grounded"} {
  set grounds {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND" && [$net isSpecial]} { lappend grounds $net }
  }
  if {[llength $grounds] != 1} { fail "expected one special ground net, found [llength $grounds]" }
  set swire [odb::dbSWire_create [lindex $grounds 0] ROUTED]
  foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $swire [$fill getTechLayer] \
      [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    odb::dbFill_destroy $fill
  }
}

# Floating, as nets of their own that the reducer folds into ground
# capacitance on their neighbours. Each fill net gets a pin over its whole
# shape, since the extraction faults a net whose pin has no placed metal
# and takes a net without pins as part of the ground.
set prefix fill_floating_
if {$treatment eq "floating"} {
  foreach net [$block getNets] {
    if {[string match $prefix* [$net getName]]} { fail "net [$net getName] clashes with the fill nets" }
  }
  set index 0
  foreach fill $fills {
    set rect [$fill getRect]
    set layer [$fill getTechLayer]
    set name $prefix[incr index]
    set net [odb::dbNet_create $block $name]

    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    set x [$rect xCenter]
    set y [$rect yCenter]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {[$rect xMin] - $x}] [expr {[$rect yMin] - $y}] \
      [expr {[$rect xMax] - $x}] [expr {[$rect yMax] - $y}]
    $encoder end
    odb::delete_dbWireEncoder $encoder

    set pin [odb::dbBPin_create [odb::dbBTerm_create $net $name]]
    odb::dbBox_create $pin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    $pin setPlacementStatus PLACED
    odb::dbFill_destroy $fill
  }
}

set summary {}
foreach layer [lsort [dict keys $count]] {
  lappend summary "$layer [dict get $count $layer]"
}
puts "fill_parasitics: [llength $fills] fill shapes ([join $summary {, }]) taken as $treatment"
if {$treatment ne "none" && [llength $fills] == 0} { fail "the database holds no fill" }

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

set nominal $out/nominal.spef
if {$treatment eq "floating"} {
  write_spef $out/extracted.spef
  set reducer [require FILL_PARASITICS_REDUCER]
  if {[catch {exec {*}$reducer --prefix $prefix $out/extracted.spef $nominal >@ stdout 2>@ stderr} message]} {
    fail "reduction of the floating fill failed: $message"
  }
  file delete $out/extracted.spef
} else {
  write_spef $nominal
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# As the final report does, each corner scales the capacitance unit.
set source [open $nominal]
set text [read $source]
close $source
foreach {corner scale} $scales {
  if {![regexp {\*C_UNIT 1 PF} $text]} { fail "$nominal has no *C_UNIT 1 PF line" }
  set spef [open $out/$corner.spef w]
  puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $spef
}
puts "fill_parasitics: $nominal and [join [dict keys $scales] {, }] corners written"
