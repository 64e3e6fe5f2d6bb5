# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn script for a hardened partition
# ----------------------------------------------------------------------------
set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)

# Libraries
# The standard cells come first, since the first Liberty sets the units.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIB_FILES)
read_lef {*}$::env(SYNTH_LEF_FILES)
set_thread_count $::env(THREADS)

# Registers
# Sign-off's RTL check pairs registers by name, so none is dropped, joined
# or stored inverted, even where it is constant or equal to another.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n
set_tie_cells -per_port

# Sources and constraints
# The SDC sources the sign-off helper for its port budgets, and a speed
# grade's SDC the design's own files, from the folders in SYNTH_SDC_DIRS.
read_rtl -top $top -library_dir $::env(RTL_LIBRARY_DIR) {*}$::env(VERILOG_FILES)
set sdc_dirs [list -read_dir /opt/signoff]
if {[info exists ::env(SYNTH_SDC_DIRS)]} {
  foreach folder $::env(SYNTH_SDC_DIRS) {
    lappend sdc_dirs -read_dir $folder
  }
}
read_sdc {*}$sdc_dirs $::env(SDC_FILE)

# Clock gates
# The clock_gate wrapper names its cell u_cell.
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize -stages $out_dir/stages

# Reports and netlist
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
