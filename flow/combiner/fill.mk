# ----------------------------------------------------------------------------
# fill.mk
# Metal fill settings of the combiner
# ----------------------------------------------------------------------------
# The fill stage draws metal fill after detailed routing, in fixed tiles,
# with the level's own rules (see flow/common/metal_fill.tcl).
export FILL_RULES        = $(PROJECT_DIR)/flow/combiner/fill_rules.json
export FILL_TILE_UM      = 50
export FILL_PIN_DEPTH_UM = 5
export FILL_PARTITIONS   = branch
export FILL_CLOCK_AROUND = 1
