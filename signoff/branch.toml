# ----------------------------------------------------------------------------
# branch.toml
# Sign-off set-up of the branch partition
# ----------------------------------------------------------------------------
include = "signoff/branch.limits.toml"
design  = "designs/branch.json"

[files]
synth = "build/branch/synth/branch.v"
def   = "build/branch/final/final.def"
gds   = "build/branch/final/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/branch/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/branch/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Partition budget
# ----------------------------------------------------------------------------
# The top takes 60% of the period outside every data, configuration, reset
# and scan port.
[[timing.port]]
name       = ["sample_*", "error_*", "cfg_write", "cfg_read", "cfg_address", "cfg_write_data", "rst_n"]
input_pct  = [0, 60]

[[timing.port]]
name       = ["filtered_*", "cfg_read_valid", "cfg_read_data"]
output_pct = [0, 60]

[[timing.port]]
name       = ["scan_in", "scan_out"]
input_pct  = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name       = "*"
driver     = "sg13g2_buf_4"
load_ff    = 10

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass, and test_mode is kept as a port so that all levels share one scan interface"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in and stitched during layout"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Release 1.1 target at the workload, typical corner: 90% of release
# 1.0.1's 24.76 mW
[[goal]]
figure = "power_mw"
max    = 22.28
