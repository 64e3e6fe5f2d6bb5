# ----------------------------------------------------------------------------
# ports.sdc
# Top port drivers, loads and budgets
# ----------------------------------------------------------------------------

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival aclk]

# Branch samples
set_input_delay  {*}$core -max $stream_delay [get_ports rx_*]
set_input_delay  {*}$core -min 0.0           [get_ports rx_*]

# Soft symbols
set_output_delay {*}$core -max $stream_delay [get_ports sym_*]
set_output_delay {*}$core -min 0.0           [get_ports sym_*]

# AXI4-Lite
set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$fabric -max $fabric_delay $axi_inputs
set_input_delay  {*}$fabric -min 0.0           $axi_inputs
set_output_delay {*}$fabric -max $fabric_delay $axi_outputs
set_output_delay {*}$fabric -min 0.0           $axi_outputs

# Scan chains
# Chains 0 to 22 are clocked by clk and chain 23 by aclk, and the tester
# takes 40% of its own chain's period.
set_input_delay  {*}$core   -max $tester_delay        [get_ports {scan_in[22:0]}]
set_input_delay  {*}$core   -min 0.0                  [get_ports {scan_in[22:0]}]
set_output_delay {*}$core   -max $tester_delay        [get_ports {scan_out[22:0]}]
set_output_delay {*}$core   -min 0.0                  [get_ports {scan_out[22:0]}]
set_input_delay  {*}$fabric -max $tester_fabric_delay [get_ports {scan_in[23]}]
set_input_delay  {*}$fabric -min 0.0                  [get_ports {scan_in[23]}]
set_output_delay {*}$fabric -max $tester_fabric_delay [get_ports {scan_out[23]}]
set_output_delay {*}$fabric -min 0.0                  [get_ports {scan_out[23]}]

# Reset ports
# rst_n and aresetn are asynchronous. Each clears its synchronizer at once
# and reaches the flops behind it through the synchronizer's clear arc. The
# zero input delay only ties each port to its clock, so that these paths
# show as constrained. The bounds below are what time them.
set_input_delay 0.0 -clock clk  [get_ports rst_n]
set_input_delay 0.0 -clock aclk [get_ports aresetn]

# Asynchronous resets, at most one clk period from the pin to any flop, so
# that a reset that falls one clk cycle before an edge is taken at that edge
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n aresetn}]
# Asynchronous resets, so no hold or removal check
set_false_path -hold -from [get_ports {rst_n aresetn}]
