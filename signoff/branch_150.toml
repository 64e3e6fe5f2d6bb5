# ----------------------------------------------------------------------------
# branch_150.toml
# Sign-off set-up of the branch partition, 150 MHz speed grade
# ----------------------------------------------------------------------------
include = "signoff/branch_150.limits.toml"
design  = "designs/branch_150.json"

# The grade's build folder (another one, for a trial, by -D build=FOLDER)
[vars]
build = "build/branch_150"

[files]
synth = "$build/synth/branch.v"
def   = "$build/final/final.def"
gds   = "$build/final/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/branch_150/func.sdc"]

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
# The grade's target at the workload, typical corner: the metal-only
# ECO's 22.80 mW times 150/137.5, so that the energy per symbol does not
# rise
[[goal]]
figure = "power_mw"
max    = 24.87
