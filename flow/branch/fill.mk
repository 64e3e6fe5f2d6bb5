# ----------------------------------------------------------------------------
# fill.mk
# Metal fill settings of the partition
# ----------------------------------------------------------------------------
export FILL_RULES        = $(PROJECT_DIR)/flow/branch/fill_rules.json
export FILL_TILE_UM      = 50
export FILL_PIN_DEPTH_UM = 5
export FILL_PARTITIONS   =
export FILL_CLOCK_AROUND = 0
