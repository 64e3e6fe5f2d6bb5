# ----------------------------------------------------------------------------
# eco_repair.tcl
# laypnr settings of the layout ECO's placement and repair
# ----------------------------------------------------------------------------
# New cells are legalized in place and are not spread again by later steps.
set ::eco_placement_options {-skip_placing_again}
set ::eco_repair_options {-skip_cell_moves -skip_placing_again}

# The changed cones hold the partition's longest paths. With area at no
# price the repair on global routes left +0.035 ns under the layout margin,
# the stock price -0.065 ns and a price of 20 -0.24 ns. Cones keep the form
# that synthesis gave them, which the equivalence checks follow.
proc eco_repair_settings { } {
  set_opt_config -area_per_period 0 -effort high -keep_cones 1
}
