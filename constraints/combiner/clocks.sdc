# ----------------------------------------------------------------------------
# clocks.sdc
# Top clocks, margins and derates
# ----------------------------------------------------------------------------

# Core and AXI clocks
# Both come from one source with rising edges together, so paths between
# them are timed as ordinary synchronous paths.
create_clock -name clk  -period $clk_period \
  -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name aclk -period $aclk_period \
  -waveform [list 0 [expr {$aclk_period / 2.0}]] [get_ports aclk]

# Margins
set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
