# ---------------------------------------------------------------------------
# grignan.toml  Sign-off configuration of the grignan block
# ---------------------------------------------------------------------------
include = ["signoff/grignan.limits.toml", "signoff/grignan.bumps$bump_feed.toml", "signoff/grignan.coverage.toml"]
design  = "design.json"

# About 180,000 cells flat: every tool gets four times its usual time
patience = 4

# Bump feed points: under each bump's pad by default, or one at each bump's
# centre with -D bump_feed=.single
[vars]
bump_feed = ""

# lite_clk is divided from clk outside the block and rises with every other clk edge
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/grignan/synth.v"
odb   = "build/grignan/final.odb"
gds   = "build/grignan/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/grignan_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grignan_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/grignan_bist.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit's SRAM models OR a write into the old word; these models write.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["jtag_tck", "jtag_tms", "jtag_tdi"]
reason = "JTAG pins are sampled in the core domain through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "lite_rst_n", "jtag_trst_n"]
modes  = ["func"]
reason = "each reset is asserted at any time and released through a two-flop synchronizer in its domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "lite_rst_n", "jtag_trst_n"]
modes  = ["shift", "bist"]
reason = "in test mode the reset ports bypass the synchronizers and reach the registers directly, for scan capture"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to SDFH and stitched into 16 chains after synthesis; scan_out is tied low in the RTL"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The feed points under each bump are in the generated include above.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
