# ============================================================================
# spr.toml  sign-off configuration of the spr block
# ============================================================================

include = "signoff/spr.limits.toml"
design  = "design.json"

# axi_clk is clk divided by two, with its rising edges on every other edge
# of clk at the ports.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/spr.v"
def   = "build/flow/layout/6_final.def"
gds   = "build/flow/layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs a write into the old word; these models replace it.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped to scan flops and stitched into 16 chains after placement"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["is_data[54]", "is_data[55]", "is_data[56]", "is_data[57]", "is_data[58]",
          "is_data[59]", "is_data[60]", "is_data[61]", "is_data[62]", "is_data[63]"]
reason = "descriptor bits 63:54 are reserved and ignored by the block"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what   = "constant_output"
names  = ["ref_req_data[28]", "ref_req_data[29]", "ref_req_data[30]", "ref_req_data[31]", "ref_req_data[32]",
          "ref_req_data[33]", "ref_req_data[34]", "ref_req_data[35]", "ref_req_data[36]", "ref_req_data[37]",
          "ref_req_data[38]", "ref_req_data[39]", "ref_req_data[40]", "ref_req_data[41]", "ref_req_data[42]",
          "ref_req_data[43]", "ref_req_data[44]", "ref_req_data[45]", "ref_req_data[46]", "ref_req_data[47]"]
reason = "request bits 47:28 are reserved and always zero"

[[allow]]
what   = "latch"
names  = ["scan_lockup_15"]
reason = "lockup latch where scan chain 15 passes from the axi_clk registers to the clk registers"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each reset enters a two-flop synchronizer of its own clock that asserts at once and releases on the second edge"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "the tester holds both resets released during shift, and the synchronizer flops are outside the chains"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points where the bumps of an assumed array land on the M9 straps:
# each rail on a 50 um grid, the rails offset by half a pitch, and a 16 um
# pad on every strap of its net beneath it. scripts/bump_sources.py writes
# this table from the floorplan DEF whenever the outline changes.
[power]
sources.VDD = [
    ["M9", 30.080, 25.000], ["M9", 19.280, 25.000], ["M9", 73.280, 25.000], ["M9", 127.280, 25.000],
    ["M9", 181.280, 25.000], ["M9", 170.480, 25.000], ["M9", 224.480, 25.000], ["M9", 278.480, 25.000],
    ["M9", 267.680, 25.000], ["M9", 30.080, 75.000], ["M9", 19.280, 75.000], ["M9", 73.280, 75.000],
    ["M9", 127.280, 75.000], ["M9", 181.280, 75.000], ["M9", 170.480, 75.000], ["M9", 224.480, 75.000],
    ["M9", 278.480, 75.000], ["M9", 267.680, 75.000], ["M9", 30.080, 125.000], ["M9", 19.280, 125.000],
    ["M9", 73.280, 125.000], ["M9", 127.280, 125.000], ["M9", 181.280, 125.000], ["M9", 170.480, 125.000],
    ["M9", 224.480, 125.000], ["M9", 278.480, 125.000], ["M9", 267.680, 125.000], ["M9", 30.080, 175.000],
    ["M9", 19.280, 175.000], ["M9", 73.280, 175.000], ["M9", 127.280, 175.000], ["M9", 181.280, 175.000],
    ["M9", 170.480, 175.000], ["M9", 224.480, 175.000], ["M9", 278.480, 175.000], ["M9", 267.680, 175.000],
]
sources.VSS = [
    ["M9", 57.080, 50.000], ["M9", 46.280, 50.000], ["M9", 100.280, 50.000], ["M9", 154.280, 50.000],
    ["M9", 143.480, 50.000], ["M9", 197.480, 50.000], ["M9", 251.480, 50.000], ["M9", 305.480, 50.000],
    ["M9", 294.680, 50.000], ["M9", 57.080, 100.000], ["M9", 46.280, 100.000], ["M9", 100.280, 100.000],
    ["M9", 154.280, 100.000], ["M9", 143.480, 100.000], ["M9", 197.480, 100.000], ["M9", 251.480, 100.000],
    ["M9", 305.480, 100.000], ["M9", 294.680, 100.000], ["M9", 57.080, 150.000], ["M9", 46.280, 150.000],
    ["M9", 100.280, 150.000], ["M9", 154.280, 150.000], ["M9", 143.480, 150.000], ["M9", 197.480, 150.000],
    ["M9", 251.480, 150.000], ["M9", 305.480, 150.000], ["M9", 294.680, 150.000], ["M9", 57.080, 200.000],
    ["M9", 46.280, 200.000], ["M9", 100.280, 200.000], ["M9", 154.280, 200.000], ["M9", 143.480, 200.000],
    ["M9", 197.480, 200.000], ["M9", 251.480, 200.000], ["M9", 305.480, 200.000], ["M9", 294.680, 200.000],
]
