# ----------------------------------------------------------------------------
# settings.mk
# Settings of the layout ECO of the branch partition
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------
# The patch adds the leak shift register (word 3) behind a clock gate of its
# own. Only the conjugate tap accumulators and the read-back of word 3 read
# it, and the read-back bits above 3 read zero there as before. Every other
# register keeps its function, so its cone stays as it is routed.
ECO_ENDPOINTS = u_config.leak_shift[*]$$_SDFF_PP0_/* \
                u_config.u_leak_gate.u_cell/* \
                u_lms.g_tap[*].conjugate_*/D \
                u_config.cfg_read_data[0]$$_DFF_P_/D \
                u_config.cfg_read_data[1]$$_DFF_P_/D \
                u_config.cfg_read_data[2]$$_DFF_P_/D \
                u_config.cfg_read_data[3]$$_DFF_P_/D

# ----------------------------------------------------------------------------
# Netlist and placement
# ----------------------------------------------------------------------------
# Threads are fixed, so that a run repeats exactly.
export ECO_THREADS      = 4
export ECO_MAX_FANOUT   = 8
export ECO_PLACE_ROUNDS = 100
export ECO_TIE_CELLS    = sg13g2_tiehi sg13g2_tielo

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup slack aimed for on global routes, in ns, and the rounds of repair
export ECO_SETUP_MARGIN    = 0.1
export ECO_REPAIR_ROUNDS   = 2

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------
# The small gated clocks of the start layout have inverters of this size.
export ECO_CLOCK_INVERTER = sg13g2_inv_2

# Most flops by which a chain may outgrow the shortest
export ECO_SCAN_SPREAD    = 4

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------
# Spares that the edit leaves alone, beside those that the route step sets
# aside
export MECO_AVOID =
