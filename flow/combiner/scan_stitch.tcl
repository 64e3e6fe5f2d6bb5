# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Top scan chains stitched by clock domain after placement
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/scan.tcl

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "INPUT" } {
        return [$port getName]
      }
    }
    set source [driver $net]
    if { $source == "" } {
      return ""
    }
    set inst [$source getInst]
    set input ""
    foreach pin { CLK A } {
      if { [$inst findITerm $pin] != "NULL" } {
        set input [$inst findITerm $pin]
        break
      }
    }
    if { $input == "" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A reset synchronizer's first stage may not end a chain, since its output
# would then drive the port as well as the second stage. The database keeps
# the backslashes of escaped names.
proc is_first_stage { inst } {
  set name [string map { \\ {} } [$inst getName]]
  return [string match {*reset_synchronizer.stage\[0\]*} $name]
}

proc stitch_chain { chain flops } {
  set block [ord::get_db_block]
  set half [expr { [llength $flops] / 2 }]
  set north [snake [lrange $flops 0 [expr { $half - 1 }]] 1]
  set south [snake [lrange $flops $half end] 0]
  set order [concat $north $south]

  if { [is_first_stage [lindex $order end]] } {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set previous [chain_head "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  chain_tail "scan_out\[$chain\]" $previous
  utl::info FLW 970 "Scan chain $chain holds [llength $order] flops from [[lindex $order 0] getName]."
}

# Flops by clock domain
set domains [dict create clk {} aclk {}]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 971 "Flop [$inst getName] is clocked from '$port'."
  }
  dict lappend domains $port $inst
}

# A top chain may be no longer than a partition chain.
set branch_flops [exec grep {sg13g2_sdfrbpq} $::env(BRANCH_NETLIST) | grep -vc $::env(SPARE_PREFIX)]
set chain_limit [expr { int(ceil($branch_flops / 4.0)) }]

set chain $::env(SCAN_FIRST_CHAIN)
foreach { domain chains } [list clk $::env(SCAN_CLK_CHAINS) aclk $::env(SCAN_ACLK_CHAINS)] {
  set flops [lsort -command by_x [dict get $domains $domain]]
  set total [llength $flops]
  if { $total > $chains * $chain_limit } {
    utl::error FLW 972 "$total $domain flops do not fit $chains chains of $chain_limit."
  }
  for { set index 0 } { $index < $chains } { incr index } {
    set first [expr { $index * $total / $chains }]
    set last [expr { ($index + 1) * $total / $chains - 1 }]
    stitch_chain $chain [lrange $flops $first $last]
    incr chain
  }
}
utl::info FLW 973 "Top chains end at chain [expr { $chain - 1 }]; partition chains hold up to $chain_limit flops."

# The port buffers of the chains join the supply nets.
global_connect

# Spares after the chains, so that no chain takes them
source $::env(PROJECT_DIR)/flow/common/spares.tcl
place_spares
