# ----------------------------------------------------------------------------
# ports.sdc
# Branch port drivers, loads and budgets
# ----------------------------------------------------------------------------

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Partition budget
# Every registered port leaves 60% of the period to the top and 40% to the
# partition, so the delay outside the pin is 60% of the period.
source /opt/signoff/sdc.tcl
set outside   [at_mean_arrival clk]
set top_share [expr {0.6 * $clk_period}]

# Samples in
set_input_delay  {*}$outside -max $top_share [get_ports {sample_valid sample_data[*]}]
set_input_delay  {*}$outside -min 0.0        [get_ports {sample_valid sample_data[*]}]

# Decision error in
set_input_delay  {*}$outside -max $top_share [get_ports {error_valid error_data[*]}]
set_input_delay  {*}$outside -min 0.0        [get_ports {error_valid error_data[*]}]

# Configuration
set configuration_inputs  [get_ports {cfg_write cfg_read cfg_address[*] cfg_write_data[*]}]
set configuration_outputs [get_ports {cfg_read_valid cfg_read_data[*]}]
set_input_delay  {*}$outside -max $top_share $configuration_inputs
set_input_delay  {*}$outside -min 0.0        $configuration_inputs
set_output_delay {*}$outside -max $top_share $configuration_outputs
set_output_delay {*}$outside -min 0.0        $configuration_outputs

# Filter output
set_output_delay {*}$outside -max $top_share [get_ports {filtered_valid filtered_data[*]}]
set_output_delay {*}$outside -min 0.0        [get_ports {filtered_valid filtered_data[*]}]

# Reset
set_input_delay  {*}$outside -max $top_share [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0        [get_ports rst_n]

# Scan chains
set_input_delay  {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0        [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0        [get_ports {scan_out[*]}]
