# ----------------------------------------------------------------------------
# combiner_150.toml
# Sign-off set-up of the top level, 150 MHz speed grade
# ----------------------------------------------------------------------------
include = "signoff/combiner_150.limits.toml"
design  = "designs/combiner_150.json"

# Both clocks come from one source with rising edges together.
related_clocks = [["clk", "aclk"]]

# The grade's build folders, views of the hardened partition from its own
# build, and the layout to judge (an earlier stage by -D
# layout=route/routed, a trial's folders by -D build=FOLDER, say)
[vars]
build        = "build/combiner_150"
branch_build = "build/branch_150"
branch_views = "$branch_build/views"
layout       = "final/final"

[files]
synth = "$build/synth/combiner.v"
def   = "$build/$layout.def"
gds   = "$build/final/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/combiner_150/func.sdc"]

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
name   = "branch"
lef    = "$branch_views/branch.lef"
gds    = "$branch_build/final/final.gds"
report = "build/signoff/branch_150/report.json"
lib    = { slow = "$branch_views/branch_slow.lib", typical = "$branch_views/branch_typ.lib", fast = "$branch_views/branch_fast.lib" }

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
# As at the released top: the core_flush run, on the patched copy, counts
# for coverage and mutants (but not at a release).
[[extra_bench]]
top      = "combiner_tb"
files    = ["build/grade_150/source/tb/combiner_tb.sv"]
plusargs = ["+test=core_flush +cases=build/grade_150/source/tests/cases +period_ns=6.666"]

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
# The grade's target at the workload, typical corner: the metal-only
# ECO's 114.38 mW times 150/137.5, so that the energy per symbol does not
# rise. The top's own logic is held at 25.29 mW (23.18 mW times 150/137.5)
# by the project's power summary, since sign-off gives the block's total.
[[goal]]
figure = "power_mw"
max    = 124.78
