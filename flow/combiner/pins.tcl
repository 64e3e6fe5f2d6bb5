# ----------------------------------------------------------------------------
# pins.tcl
# South-edge pins in the demodulator's order
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_margin 20.0
set track_pitch 0.48

# A scalar port, or the bits of a bus from bit 0 up
proc port_bits { name } {
  set block [ord::get_db_block]
  if { [$block findBTerm $name] != "NULL" } {
    return [list $name]
  }
  set bits {}
  for { set bit 0 } { [$block findBTerm "$name\[$bit\]"] != "NULL" } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  if { [llength $bits] == 0 } {
    utl::error FLW 950 "Port $name is missing."
  }
  return $bits
}

# West to east, each valid next to its data
set order {}
foreach stream { rx_h_main rx_v_main rx_h_diversity rx_v_diversity } {
  lappend order {*}[port_bits ${stream}_valid] {*}[port_bits ${stream}_data]
}
foreach stream { sym_h sym_v } {
  lappend order {*}[port_bits ${stream}_valid] {*}[port_bits ${stream}_data]
}
foreach port { clk aclk rst_n aresetn test_mode scan_en scan_in scan_out } {
  lappend order {*}[port_bits $port]
}
foreach port {
  awvalid awready awaddr wvalid wready wdata wstrb bvalid bready bresp
  arvalid arready araddr rvalid rready rdata rresp
} {
  lappend order {*}[port_bits s_axi_$port]
}

set ports [llength [$block getBTerms]]
if { [llength $order] != $ports || [llength [lsort -unique $order]] != $ports } {
  utl::error FLW 951 "The pin order holds [llength $order] names for $ports ports."
}

# Even pitch along the whole edge, on the Metal4 tracks
set west [expr { [$die xMin] / double($dbu) + $edge_margin }]
set east [expr { [$die xMax] / double($dbu) - $edge_margin }]
set pitch [expr { ($east - $west) / ([llength $order] - 1) }]
set y [expr { [$die yMin] / double($dbu) }]
set index 0
foreach name $order {
  set x [expr { round(($west + $index * $pitch) / $track_pitch) * $track_pitch }]
  place_pin -pin_name $name -layer Metal4 -location [list $x $y] -force_to_die_boundary
  incr index
}
utl::info FLW 952 [format "%d pins on the south edge at a pitch of %.2f um." [llength $order] $pitch]
