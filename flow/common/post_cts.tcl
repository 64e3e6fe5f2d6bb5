# ----------------------------------------------------------------------------
# post_cts.tcl
# Timing repair behind the clock tree
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/common/export.tcl
source $::env(PROJECT_DIR)/flow/common/timing_report.tcl

# Port budgets
# The port delays count from the mean clock arrival at the registers,
# which is known only once the tree stands, so the constraints are read
# again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Insertion delay
# The top was laid out for the partition's insertion delay of release
# 1.0.1. A tree that reaches the registers sooner moves the top's paths
# into the partition, whose repair then buffered the sample buses, so the
# clock port is delayed until the mean arrival at the slow corner reaches
# CLOCK_MEAN_ARRIVAL. Each stage takes the slowest delay cell that does not
# overshoot, beside the port.
proc delay_clock_port { cell name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  set x [expr { double([[$port getBBox] xMin]) / $dbu }]
  set y [expr { double([[$block getCoreArea] yMin]) / $dbu + 4.0 }]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $cell \
    -buffer_name $name -net_name ${name}_net -location [list $x $y]
  foreach iterm [[$port getNet] getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
  detailed_placement
  estimate_parasitics -placement
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}

if { [info exists ::env(CLOCK_MEAN_ARRIVAL)] } {
  set target $::env(CLOCK_MEAN_ARRIVAL)
  set tolerance 0.03
  for { set stage 1 } { $stage <= 8 } { incr stage } {
    set before [mean_clock_arrival clk slow]
    if { $before > $target - $tolerance } {
      break
    }
    set placed 0
    foreach cell { sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 } {
      begin_trial
      delay_clock_port $cell clock_delay_$stage
      if { [mean_clock_arrival clk slow] < $target + $tolerance } {
        end_trial -keep
        set placed 1
        break
      }
      end_trial -undo
    }
    utl::info FLW 984 [format "clk stage %d: mean arrival %.3f ns, now %.3f ns, aim %.3f ns." \
      $stage $before [mean_clock_arrival clk slow] $target]
    if { !$placed } {
      break
    }
  }
}

# Setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

export_stage cts cts
timing_report cts "Clock tree, placement parasitics"
