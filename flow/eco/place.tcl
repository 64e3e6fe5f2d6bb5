# ----------------------------------------------------------------------------
# place.tcl
# New cells placed, clocked and stitched into the chains
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

eco_load $::eco_dir/1_netlist.odb
read_snapshot $::eco_dir/start.txt
set block [ord::get_db_block]
set limit $::env(ECO_MAX_FANOUT)

global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# Fill cells go first and come back before detailed routing.
remove_fillers
place_changed 1

# ----------------------------------------------------------------------------
# Gated clocks of new clock gates
# ----------------------------------------------------------------------------
# The tree builder gives each small gated clock two levels of inverters,
# one at the gate and one for each group of up to eight registers. A new
# gate gets the same, named as the tree builder names them.
proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_inverter { name input output x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_CLOCK_INVERTER)] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc by_pin_x { a b } {
  return [expr { [lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0] }]
}

proc gated_tree { gate limit } {
  set gated [[$gate findITerm GCLK] getNet]
  set name [$gated getName]
  $gated setSigType CLOCK
  set sinks [lsort -command by_pin_x [loads $gated]]
  set groups [expr { ([llength $sinks] + $limit - 1) / $limit }]
  if { $groups > $limit } {
    utl::error FLW 980 "Gate [$gate getName] has too many registers for two levels."
  }

  lassign [center $gate] x y
  set trunk [clock_net clknet_0_$name]
  clock_inverter clkbuf_0_$name $gated $trunk $x $y

  set size [expr { ([llength $sinks] + $groups - 1) / $groups }]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $sinks [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set leaf [clock_net clknet_leaf_${group}_$name]
    set x 0
    set y 0
    foreach iterm $members {
      lassign [center [$iterm getInst]] sink_x sink_y
      set x [expr { $x + $sink_x / double([llength $members]) }]
      set y [expr { $y + $sink_y / double([llength $members]) }]
      $iterm disconnect
      $iterm connect $leaf
    }
    clock_inverter clkbuf_leaf_${group}_$name $trunk $leaf $x $y
  }
  utl::info FLW 981 "Gated clock $name: [llength $sinks] registers on $groups leaves."
}

foreach inst [$block getInsts] {
  if { ![dict exists $::start_cells [$inst getName]] && [string match *lgcp* [[$inst getMaster] getName]] } {
    gated_tree $inst $limit
  }
}
place_changed 0

# Depth of the inverters between each clock gate and its registers, and
# the largest fanout in its tree
proc tree_shape { gate } {
  set depths {}
  set widest 0
  set queue [list [[$gate findITerm GCLK] getNet] 0]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net depth]
    set widest [expr { max($widest, [llength [loads $net]]) }]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if { [is_inverter $inst] || [is_repeater $inst] } {
        lappend queue [output_net $inst] [expr { $depth + 1 }]
      } elseif { [lsearch -exact $depths $depth] < 0 } {
        lappend depths $depth
      }
    }
  }
  return [list [lsort -integer $depths] $widest]
}

set report [open $::eco_dir/clock_gates.txt w]
puts $report "# generated-by: flow/eco/place.tcl, gated clock trees after the ECO"
puts $report [format "%-48s %6s %8s %8s" Gate Start Depths Fanout]
set start_depths {}
set new_gates {}
foreach inst [$block getInsts] {
  if { ![string match *lgcp* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [tree_shape $inst] depths widest
  set start [dict exists $::start_cells [$inst getName]]
  puts $report [format "%-48s %6s %8s %8d" [$inst getName] [expr { $start ? "yes" : "no" }] \
    [join $depths ,] $widest]
  if { $start } {
    lappend start_depths $depths
  } else {
    lappend new_gates $inst $depths $widest
  }
}
close $report
foreach { inst depths widest } $new_gates {
  if { [lsearch -exact $start_depths $depths] < 0 || $widest > $limit } {
    utl::error FLW 982 "The tree of [$inst getName] (depths $depths, fanout $widest) is unlike the start's."
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains [scan_chains $::env(SCAN_CHAINS)]
set new_flops {}
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] && ![dict exists $::start_cells [$inst getName]] } {
    lappend new_flops $inst
  }
}

proc by_name { a b } {
  return [string compare [$a getName] [$b getName]]
}

# Each new flop goes into the hop between two flops that it lengthens
# least, on a chain that stays within the spread of the shortest.
foreach inst [lsort -command by_name $new_flops] {
  set lengths {}
  foreach flops $chains {
    lappend lengths [llength $flops]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set place [center $inst]
  set best ""
  for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
    set flops [lindex $chains $chain]
    if { [llength $flops] + 1 - $shortest > $::env(ECO_SCAN_SPREAD) } {
      continue
    }
    for { set index 0 } { $index < [llength $flops] - 1 } { incr index } {
      set from [center [lindex $flops $index]]
      set to [center [lindex $flops $index+1]]
      set detour [expr { [distance $from $place] + [distance $place $to] - [distance $from $to] }]
      if { $best == "" || $detour < [lindex $best 2] } {
        set best [list $chain $index $detour]
      }
    }
  }
  lassign $best chain index detour
  set flops [lindex $chains $chain]
  set previous [lindex $flops $index]
  set next [lindex $flops $index+1]

  set hop [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  sweep [list $hop]
  lset chains $chain [linsert $flops $index+1 $inst]
  utl::info FLW 984 "Scan flop [$inst getName] joins chain $chain after [$previous getName],\
    [format %.1f [expr { $detour / 1000.0 }]] um longer."
}

# Full scan: every scan flop in use lies on exactly one chain.
set chains [scan_chains $::env(SCAN_CHAINS)]
set on_chains 0
set lengths {}
foreach flops $chains {
  incr on_chains [llength $flops]
  lappend lengths [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] && ![is_spare $inst] } {
    incr scan_flops
  }
}
if { $on_chains != $scan_flops } {
  utl::error FLW 985 "$on_chains of $scan_flops scan flops lie on the chains."
}
utl::info FLW 986 "Scan chains of [join $lengths {, }] flops hold all $scan_flops scan flops."
for { set chain 0 } { $chain < [llength $lengths] } { incr chain } {
  utl::info FLW 903 "Scan chain $chain holds [lindex $lengths $chain] flops."
}

global_connect
global_route -end_incremental
eco_save 2_place
