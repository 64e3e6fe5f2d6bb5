# ----------------------------------------------------------------------------
# units_picture.tcl
# Strip picture with each unit's cells in one colour
# ----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Units by the names of their cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
set colour 0
foreach unit { u_path_h u_path_v u_axi_lite_slave u_register_file u_stream_input_* u_symbol_output_* } {
  select -type Inst -name "$unit.*" -highlight $colour
  incr colour
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top 0
foreach row [$block getRows] {
  set top [expr { max($top, [[$row getBBox] yMax]) }]
}
save_image -area [list 0 0 [expr { double([[$block getDieArea] xMax]) / $dbu }] \
  [expr { double($top) / $dbu + 20.0 }]] -width 1000 $::env(IMAGE_FILE)
exit
