# ----------------------------------------------------------------------------
# export.tcl
# Layout and netlist of a stage for other tools
# ----------------------------------------------------------------------------
# OpenROAD cannot read the place and route tool's database, so each stage
# that others read is handed on as DEF and Verilog.
proc export_stage { stage name } {
  set out $::env(EXPORT_DIR)/$stage
  file mkdir $out
  write_def $out/$name.def
  write_verilog $out/$name.v
}
