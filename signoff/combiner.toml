# ----------------------------------------------------------------------------
# combiner.toml
# Sign-off set-up of the top level
# ----------------------------------------------------------------------------
include = "signoff/combiner.limits.toml"
design  = "design.json"

# Both clocks come from one source with rising edges together.
related_clocks = [["clk", "aclk"]]

# Views of the hardened partition from its own build, and the layout to
# judge (an earlier stage by -D layout=route/routed, say)
[vars]
branch_views = "build/branch/views"
layout       = "final/final"

[files]
synth = "build/combiner/synth/combiner.v"
def   = "build/combiner/$layout.def"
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
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core for over an hour on this die, and a
# release of this size leaves them out too.
[decks]
extra_rules = false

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
# Further bench runs
# ----------------------------------------------------------------------------
# The bench takes twelve runs, and all twelve are taken. The core_flush run
# resets the core with a symbol in each stage of both paths, and with a lone
# sample on each branch, and reads both averages, both phases and STATUS
# before the streams start again. It counts for coverage and mutants (but
# not at a release).
[[extra_bench]]
top      = "combiner_tb"
files    = ["tb/combiner_tb.sv"]
plusargs = ["+test=core_flush"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "address bits 1:0 and the write strobes are ignored, since every access writes or reads a whole word"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the only responses are OKAY (0) and SLVERR (2)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The crossing search skips shift, where the flops only shift and test_mode
# passes each reset port around its synchronizer, so only func has an entry.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous reset ports, each into a two-stage synchronizer of its own clock"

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
# Release 1.1 target at the workload, typical corner: four partitions at
# 22.28 mW and the top's own 23.18 mW, which must not rise
[[goal]]
figure = "power_mw"
max    = 112.30
