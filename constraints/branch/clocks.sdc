# ----------------------------------------------------------------------------
# clocks.sdc
# Branch clock, margins and derates
# ----------------------------------------------------------------------------

# Core clock
create_clock -name clk -period $clk_period \
  -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]

# Margins
set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
