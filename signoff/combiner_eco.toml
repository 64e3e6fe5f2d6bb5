# ----------------------------------------------------------------------------
# combiner_eco.toml
# Sign-off set-up of the top after the tap-leakage ECO
# ----------------------------------------------------------------------------
include = "signoff/combiner.limits.toml"
design  = "designs/combiner_eco.json"

# Both clocks come from one source with rising edges together.
related_clocks = [["clk", "aclk"]]

# The top's own layout stays as signed off before the ECO and takes the
# partition's views and stream from the ECO's build.
[vars]
branch_views = "build/branch_eco/views"
start        = "build/combiner/final/final.v"

[files]
synth = "build/combiner/synth/combiner.v"
def   = "build/combiner_eco/final/final.def"
gds   = "build/combiner_eco/final/final.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The top's DEF is the frozen one, copied, which sign-off refuses as a start
# of its own. The start is therefore the frozen top's routed netlist, and
# pins, outline and placement are those of the copied DEF.
[frozen]
start  = "$start"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "the ECO changes the partition only, and the top keeps its signed-off layout"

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
name   = "branch"
lef    = "$branch_views/branch.lef"
gds    = "build/branch_eco/final/final.gds"
report = "build/signoff/branch_eco/report.json"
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
# As at the released top: the core_flush run, on the patched copy, counts
# for coverage and mutants (but not at a release).
[[extra_bench]]
top      = "combiner_tb"
files    = ["build/eco/source/tb/combiner_tb.sv"]
plusargs = ["+test=core_flush +cases=build/eco/source/tests/cases"]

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
# Release 1.1 target at the workload, typical corner: four ECO partitions
# at 22.80 mW and the top's own 23.18 mW, which must not rise
[[goal]]
figure = "power_mw"
max    = 114.38
