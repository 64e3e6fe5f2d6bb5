# ----------------------------------------------------------------------------
# fill_picture.tcl
# Close view of metal fill by a spare group
# ----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Window round the spare group
set x0 {}
foreach inst [$block getInsts] {
  if { [string match "$::env(SPARE_GROUP)_*" [$inst getName]] } {
    set box [$inst getBBox]
    if { $x0 == {} } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
}
if { $x0 == {} } {
  puts stderr "fill_picture: no cell of $::env(SPARE_GROUP)"
  exit 1
}
set margin [expr { $::env(IMAGE_MARGIN_UM) * $dbu }]
set area [list [expr { ($x0 - $margin) / double($dbu) }] [expr { ($y0 - $margin) / double($dbu) }] \
               [expr { ($x1 + $margin) / double($dbu) }] [expr { ($y1 + $margin) / double($dbu) }]]

# Metal2 with its fill, clock nets and the group marked
gui::set_display_controls "Layers/*" visible false
foreach layer { Metal2 } {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Shape Types/Fills" visible true
select -type Inst -name "$::env(SPARE_GROUP)_*" -highlight 2
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    select -type Net -name [$net getName] -highlight 6
  }
}
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
