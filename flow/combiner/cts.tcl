# ----------------------------------------------------------------------------
# cts.tcl
# Clock buffers sized, aclk matched to clk, budgets read again, timing
# repaired
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/export.tcl
source $::env(PROJECT_DIR)/flow/common/timing_report.tcl

# Port budgets
# The port delays count from the mean clock arrival at the registers, which
# is known only once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock buffers sized to their load (flow/common/clock_sizing.tcl)
source $::env(PROJECT_DIR)/flow/common/clock_sizing.tcl
size_clock_buffers { clk aclk }

# aclk matched to clk
# The AXI slave and the register file exchange data every cycle with no
# synchronizer, so the smaller aclk tree is delayed at its root until its
# registers see the edge when the clk registers do. Each stage takes the
# slowest delay cell that does not overshoot.
proc aclk_lag { } {
  expr { [mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow] }
}

proc refresh_clock_timing { } {
  estimate_parasitics -placement
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc delay_aclk { cell name } {
  # One delay cell at the aclk port; returns its name, which the netlist
  # may have made unique.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm aclk]
  set x [expr { double([[$port getBBox] xMin]) / $dbu }]
  set y [expr { double([[$block getCoreArea] yMin]) / $dbu + 2.0 }]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $cell \
    -buffer_name $name -net_name ${name}_net -location [list $x $y]
  refresh_clock_timing
  set loads [[$port getNet] getITerms]
  if { [llength $loads] != 1 } {
    utl::error FLW 984 "aclk port drives [llength $loads] pins after the delay cell went in."
  }
  return [[[lindex $loads 0] getInst] getName]
}

proc remove_delay_cell { name } {
  # The cell's loads go back onto the port's net, and the cell and its net
  # are deleted.
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set port_net [[$block findBTerm aclk] getNet]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set out_net [$iterm getNet]
    }
  }
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  refresh_clock_timing
}

# Each stage puts in the slowest cell and steps down to faster ones while it
# overshoots; a stage where even the fastest overshoots is taken out again.
# The cells kept are placed legally and held once every stage stands.
set delay_cells { sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 }
set tolerance 0.04
set delay_kept {}
for { set stage 1 } { $stage <= 12 && [aclk_lag] > $tolerance } { incr stage } {
  set lag [aclk_lag]
  set name [delay_aclk [lindex $delay_cells 0] aclk_delay_$stage]
  set placed 0
  foreach cell $delay_cells {
    replace_cell $name $cell
    refresh_clock_timing
    if { [aclk_lag] > -$tolerance } {
      set placed 1
      break
    }
  }
  if { $placed } {
    lappend delay_kept $name
  } else {
    remove_delay_cell $name
  }
  utl::info FLW 980 [format "aclk stage %d: clk lagged %.3f ns, now %.3f ns." $stage $lag [aclk_lag]]
  if { !$placed } {
    break
  }
}
foreach name $delay_kept {
  set_dont_touch [get_cells $name]
}
detailed_placement
refresh_clock_timing

# Spread of each clock's arrivals at its registers
foreach clock { clk aclk } {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [list [get_property $pin arrival_max] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set count [llength $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr { $sum + [lindex $arrival 0] }]
  }
  utl::info FLW 981 [format "%s at %d registers: mean %.3f ns, 90%% within %.3f to %.3f ns." \
    $clock $count [expr { $sum / $count }] [lindex $arrivals [expr { $count / 20 }] 0] \
    [lindex $arrivals [expr { $count * 19 / 20 }] 0]]
  utl::info FLW 982 [format "%s earliest %.3f ns at %s, latest %.3f ns at %s." $clock \
    {*}[lindex $arrivals 0] {*}[lindex $arrivals end]]
}

# Setup and hold at both corners
# The top's own paths keep far more setup slack than its port budgets need,
# so cells off the critical paths are sized down again for power. Sized
# down, one register's output went 12% over its capacitance limit at the
# slow corner once routed, so the design rules are repaired again with a
# margin that covers the slow corner's capacitance scale.
repair_timing_helper
repair_timing -recover_power 100
repair_design -cap_margin 20 -slew_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

export_stage cts cts
timing_report cts "Clock tree, placement parasitics"
