# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and stitching by location
# ----------------------------------------------------------------------------

# Port buffer, and the pattern of buffers that may stand at a port
set ::scan_port_buffer sg13g2_buf_1
set ::scan_port_buffer_pattern sg13g2_buf_*

# Scan twins of the kit's flops
set ::scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc scan_twin_area { master } {
  set name [$master getName]
  if { [dict exists $::scan_twins $name] } {
    set master [[ord::get_db] findMaster [dict get $::scan_twins $name]]
  }
  return [expr { [$master getWidth] * [$master getHeight] }]
}

proc is_scan_flop { inst } {
  return [expr { [lsearch -exact [dict values $::scan_twins] [[$inst getMaster] getName]] >= 0 }]
}

proc port_net { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    utl::error FLW 901 "Port $name is missing."
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Replaces every plain flop by its scan twin under the same name, with the
# same nets, and ties its scan enable to the port.
proc scan_swap { enable_port } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $enable_port]

  set flops {}
  foreach inst [$block getInsts] {
    if { [dict exists $::scan_twins [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach { pin net } $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
  }
  utl::info FLW 902 "Swapped [llength $flops] flops for scan flops."
}

proc by_x { a b } {
  return [expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }]
}

# Orders flops in a snake of horizontal bands, south to north or north to
# south. The band height balances the runs along the bands against the
# steps inside them.
proc snake { flops northward } {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1 }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1 }]
  set band [expr { max(1.0, sqrt(3.0 * $width * $height / [llength $flops])) }]
  set start [expr { $northward ? [tcl::mathfunc::min {*}$ys] : [tcl::mathfunc::max {*}$ys] }]

  set keys {}
  foreach inst $flops x $xs y $ys {
    set index [expr { int(abs($y - $start) / $band) }]
    lappend keys [list $index [expr { $index % 2 ? -$x : $x }] $inst]
  }
  set ordered {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
    lappend ordered [lindex $key 2]
  }
  return $ordered
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [string match $::scan_port_buffer_pattern [[$inst getMaster] getName]]
}

# Adds a port buffer next to a placed pin, for detailed placement to legalize.
proc port_buffer { port name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Removes a tie cell that drives nothing any more.
proc remove_unloaded_tie { net } {
  if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 } {
    return
  }
  set tie [driver $net]
  if { $tie != "" && [string match "*tie*" [[[$tie getInst] getMaster] getName]] } {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $net
  }
}

# Net that feeds a chain: the scan input through a port buffer.
proc chain_head { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [port_net $name]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set output [[[lindex $loads 0] getInst] findITerm X]
  } else {
    set buffer [port_buffer $port "[string map {[ _ ] {}} $name]_buffer"]
    [$buffer findITerm A] connect $net
    set output [$buffer findITerm X]
  }
  if { [$output getNet] == "NULL" } {
    $output connect [odb::dbNet_create $block "[[$output getInst] getName]_net"]
  }
  return [$output getNet]
}

# Drives a scan output, which the RTL ties low, from the end of its chain
# through a port buffer.
proc chain_tail { name net } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set port_net [port_net $name]
  set source [driver $port_net]
  if { $source != "" && [is_buffer [$source getInst]] } {
    set input [[$source getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    if { $tied != "NULL" } {
      remove_unloaded_tie $tied
    }
    set buffer [$source getInst]
  } else {
    if { $source != "" } {
      set tie [$source getInst]
      $source disconnect
      odb::dbInst_destroy $tie
    }
    set buffer [port_buffer $port "[string map {[ _ ] {}} $name]_buffer"]
    [$buffer findITerm X] connect $port_net
  }
  [$buffer findITerm A] connect $net
}

# Stitches the scan flops into chains of equal length. The flops are cut
# into upright stripes, one for each chain, and each chain snakes north
# through the west half of its stripe and back south through the east
# half, so that both of its ends lie near the south edge.
proc scan_stitch { chains in_prefix out_prefix } {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if { [is_scan_flop $inst] } {
      lappend flops $inst
    }
  }
  set flops [lsort -command by_x $flops]
  set total [llength $flops]

  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $total / $chains }]
    set last [expr { ($chain + 1) * $total / $chains - 1 }]
    set stripe [lrange $flops $first $last]
    set half [expr { [llength $stripe] / 2 }]
    set north [snake [lrange $stripe 0 [expr { $half - 1 }]] 1]
    set south [snake [lrange $stripe $half end] 0]

    set previous [chain_head "${in_prefix}\[$chain\]"]
    foreach inst [concat $north $south] {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if { [$output getNet] == "NULL" } {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }
    chain_tail "${out_prefix}\[$chain\]" $previous
    utl::info FLW 903 "Scan chain $chain holds [llength $stripe] flops."
  }

  # Port buffers join the supply nets
  global_connect
}
