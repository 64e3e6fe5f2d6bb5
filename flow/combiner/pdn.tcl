# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the top level
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps feed the rails of the strip and stop at the partitions,
# whose own TopMetal1 straps lie there. The TopMetal2 straps cross the whole
# die and are the supply pins of the top.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 50.0 -spacing 15.0 -offset 10.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Ring in the die margin
# The TopMetal2 straps over the partitions cross no strap of the strip, so
# the ring's TopMetal1 sides join every TopMetal2 strap into one grid.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 3.0 -spacings 2.0 -core_offsets 1.5

# Partition grid
# Vias alone join each partition's TopMetal1 supply pins to the TopMetal2
# straps that cross it.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partition -macro -cells [lsort -unique $partitions] -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
