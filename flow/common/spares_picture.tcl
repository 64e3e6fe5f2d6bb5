# ----------------------------------------------------------------------------
# spares_picture.tcl
# Layout picture with the spare groups marked
# ----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Spares in use and left
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name "$::env(SPARE_PREFIX)*" -highlight 2
foreach name $::env(SPARES_IN_USE) {
  select -type Inst -name $name -highlight 6
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
