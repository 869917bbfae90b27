# ---------------------------------------------------------------------------
# grignan.toml  Sign-off configuration of the grignan block
# ---------------------------------------------------------------------------
include = ["signoff/grignan.limits.toml", "signoff/grignan.bumps$bump_feed.toml", "signoff/grignan.coverage.toml"]
design  = "design.json"

# About 180,000 cells flat: every tool gets four times its usual time
patience = 4

# lite_clk is divided from clk outside the block and rises with every other clk edge
related_clocks = [["clk", "lite_clk"]]

# Bump feed points: under each bump's pad by default, or one at each bump's
# centre with -D bump_feed=.single
[vars]
bump_feed = ""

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
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "s_ack_tdata[26]", "s_ack_tdata[27]", "s_ack_tdata[28]", "s_ack_tdata[29]", "s_ack_tdata[30]",
    "s_ack_tdata[31]", "s_ack_tdata[32]", "s_ack_tdata[33]", "s_ack_tdata[34]", "s_ack_tdata[35]",
    "s_ack_tdata[36]", "s_ack_tdata[37]", "s_ack_tdata[38]", "s_ack_tdata[39]", "s_ack_tdata[40]",
    "s_ack_tdata[41]", "s_ack_tdata[42]", "s_ack_tdata[43]", "s_ack_tdata[44]", "s_ack_tdata[45]",
    "s_ack_tdata[46]", "s_ack_tdata[47]", "s_ack_tdata[48]", "s_ack_tdata[49]", "s_ack_tdata[50]",
    "s_ack_tdata[51]", "s_ack_tdata[52]", "s_ack_tdata[53]", "s_ack_tdata[54]", "s_ack_tdata[55]",
    "s_ack_tdata[56]", "s_ack_tdata[57]", "s_ack_tdata[58]", "s_ack_tdata[59]", "s_ack_tdata[60]",
    "s_ack_tdata[61]", "s_ack_tdata[62]", "s_ack_tdata[63]", "s_ack_tdata[64]", "s_ack_tdata[65]",
    "s_ack_tdata[66]", "s_ack_tdata[67]", "s_ack_tdata[68]", "s_ack_tdata[69]", "s_ack_tdata[70]",
    "s_ack_tdata[71]", "s_ack_tdata[72]", "s_ack_tdata[73]", "s_ack_tdata[74]", "s_ack_tdata[75]",
    "s_ack_tdata[76]", "s_ack_tdata[77]", "s_ack_tdata[78]", "s_ack_tdata[79]", "s_ack_tdata[80]",
    "s_ack_tdata[81]", "s_ack_tdata[82]", "s_ack_tdata[83]", "s_ack_tdata[84]", "s_ack_tdata[85]",
    "s_ack_tdata[86]", "s_ack_tdata[87]", "s_ack_tdata[88]", "s_ack_tdata[89]", "s_ack_tdata[90]",
    "s_ack_tdata[91]", "s_ack_tdata[92]", "s_ack_tdata[93]", "s_ack_tdata[94]", "s_ack_tdata[95]",
    "s_ack_tdata[96]", "s_ack_tdata[97]", "s_ack_tdata[98]", "s_ack_tdata[99]", "s_ack_tdata[100]",
    "s_ack_tdata[101]", "s_ack_tdata[102]", "s_ack_tdata[103]", "s_ack_tdata[104]", "s_ack_tdata[105]",
    "s_ack_tdata[106]", "s_ack_tdata[107]", "s_ack_tdata[108]", "s_ack_tdata[109]", "s_ack_tdata[110]",
    "s_ack_tdata[111]", "s_ack_tdata[112]", "s_ack_tdata[113]", "s_ack_tdata[114]", "s_ack_tdata[115]",
    "s_ack_tdata[116]", "s_ack_tdata[117]", "s_ack_tdata[118]", "s_ack_tdata[119]", "s_ack_tdata[120]",
    "s_ack_tdata[121]", "s_ack_tdata[122]", "s_ack_tdata[123]", "s_ack_tdata[124]", "s_ack_tdata[125]",
    "s_ack_tdata[126]", "s_ack_tdata[127]",
]
reason = "bits [127:26] of an ACK record are reserved and ignored (interface, section 3.1)"

[[allow]]
what   = "unread_input"
names  = [
    "s_req_tdata[34]", "s_req_tdata[35]", "s_req_tdata[36]", "s_req_tdata[37]", "s_req_tdata[38]",
    "s_req_tdata[39]", "s_req_tdata[40]", "s_req_tdata[41]", "s_req_tdata[42]", "s_req_tdata[43]",
    "s_req_tdata[44]", "s_req_tdata[45]", "s_req_tdata[46]", "s_req_tdata[47]", "s_req_tdata[48]",
    "s_req_tdata[49]", "s_req_tdata[50]", "s_req_tdata[51]", "s_req_tdata[52]", "s_req_tdata[53]",
    "s_req_tdata[54]", "s_req_tdata[55]", "s_req_tdata[56]", "s_req_tdata[57]", "s_req_tdata[58]",
    "s_req_tdata[59]", "s_req_tdata[60]", "s_req_tdata[61]", "s_req_tdata[62]", "s_req_tdata[63]",
    "s_req_tdata[64]", "s_req_tdata[65]", "s_req_tdata[66]", "s_req_tdata[67]", "s_req_tdata[68]",
    "s_req_tdata[69]", "s_req_tdata[70]", "s_req_tdata[71]", "s_req_tdata[72]", "s_req_tdata[73]",
    "s_req_tdata[74]", "s_req_tdata[75]", "s_req_tdata[76]", "s_req_tdata[77]", "s_req_tdata[78]",
    "s_req_tdata[79]", "s_req_tdata[80]", "s_req_tdata[81]", "s_req_tdata[82]", "s_req_tdata[83]",
    "s_req_tdata[84]", "s_req_tdata[85]", "s_req_tdata[86]", "s_req_tdata[87]", "s_req_tdata[88]",
    "s_req_tdata[89]", "s_req_tdata[90]", "s_req_tdata[91]", "s_req_tdata[92]", "s_req_tdata[93]",
    "s_req_tdata[94]", "s_req_tdata[95]", "s_req_tdata[96]", "s_req_tdata[97]", "s_req_tdata[98]",
    "s_req_tdata[99]", "s_req_tdata[100]", "s_req_tdata[101]", "s_req_tdata[102]", "s_req_tdata[103]",
    "s_req_tdata[104]", "s_req_tdata[105]", "s_req_tdata[106]", "s_req_tdata[107]", "s_req_tdata[108]",
    "s_req_tdata[109]", "s_req_tdata[110]", "s_req_tdata[111]", "s_req_tdata[112]", "s_req_tdata[113]",
    "s_req_tdata[114]", "s_req_tdata[115]", "s_req_tdata[116]", "s_req_tdata[117]", "s_req_tdata[118]",
    "s_req_tdata[119]", "s_req_tdata[120]", "s_req_tdata[121]", "s_req_tdata[122]", "s_req_tdata[123]",
    "s_req_tdata[124]", "s_req_tdata[125]", "s_req_tdata[126]", "s_req_tdata[127]",
]
reason = "bits [127:34] of a request record are reserved and ignored (interface, section 3.2)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "register addresses are word addresses, and byte address bits [1:0] are ignored (interface, section 5)"

[[allow]]
what   = "unread_input"
names  = [
    "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
    "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
    "s_axil_wdata[30]", "s_axil_wdata[31]",
    "s_axil_wstrb[3]",
]
reason = "no register has a writable bit above bit 19 (interface, section 5), so these data bits and the strobe of byte 3 are never used"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY (interface, section 5)"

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
