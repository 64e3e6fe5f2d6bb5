# ----------------------------------------------------------------------------
# rows.tcl
# Rows cut around the macros
# ----------------------------------------------------------------------------
# MACRO_ROW_HALO gives the halo across and along the rows, 0 0 if unset.
set halo { 0 0 }
if { [info exists ::env(MACRO_ROW_HALO)] } {
  set halo $::env(MACRO_ROW_HALO)
}
cut_rows -halo_width_x [lindex $halo 0] -halo_width_y [lindex $halo 1]
