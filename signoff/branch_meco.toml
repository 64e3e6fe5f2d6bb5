# ----------------------------------------------------------------------------
# branch_meco.toml
# Sign-off set-up of the branch partition after its metal-only ECO
# ----------------------------------------------------------------------------
include = "signoff/branch.limits.toml"
design  = "designs/branch_meco.json"

[vars]
start   = "build/branch_eco/final"
meco    = "build/branch_meco"
netlist = "build/branch_meco/synth/branch.v"

[files]
synth = "$netlist"
def   = "$meco/final/final.def"
gds   = "$meco/final/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The change is made in the wiring alone, on spare cells of the base, so
# every cell, fill cell and pin of the tap-leakage ECO's layout stays.
[frozen]
start  = "$start/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO: only wires, vias and the connections of spare and tie cells change"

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
# The tap-leakage ECO's target at the workload, typical corner
[[goal]]
figure = "power_mw"
max    = 22.80
