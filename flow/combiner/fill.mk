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

# Nets of paths within this slack at the slow corner, under the flow's
# constraints, nets over this capacitance and port nets are kept clear as
# clock wires.
export FILL_CRITICAL_SLACK_NS  = 0.45
export FILL_CRITICAL_CAP_PF    = 0.2
export FILL_CRITICAL_AROUND    = 1
export FILL_RCX_RULES          = $(PLATFORM_DIR)/rcx_patterns.rules
export FILL_SLOW_CAPACITANCE_SCALE = $(word 2,$(SPEF_CAPACITANCE_SCALES))
