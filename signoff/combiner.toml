# ----------------------------------------------------------------------------
# combiner.toml
# Sign-off set-up of the top level
# ----------------------------------------------------------------------------
include = "signoff/combiner.limits.toml"
design  = "design.json"

# Both clocks come from one source with rising edges together.
related_clocks = [["clk", "aclk"]]

# Views of the hardened partition, from its own build
[vars]
branch_views = "build/branch/views"

[files]
synth = "build/combiner/synth/combiner.v"
def   = "build/combiner/final/final.def"
gds   = "build/combiner/final/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/combiner/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/combiner/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "branch"
lef  = "$branch_views/branch.lef"
gds  = "build/branch/final/final.gds"
lib  = { slow = "$branch_views/branch_slow.lib", typical = "$branch_views/branch_typ.lib", fast = "$branch_views/branch_fast.lib" }

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The tester takes 40% of the period outside every scan port, and outside
# every port in shift.
[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "*"
driver     = "sg13g2_buf_4"
load_ff    = 10

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous reset ports, each into a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "test_mode passes each reset port around its synchronizer, and the tester holds it steady while it shifts"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in and stitched during layout"
