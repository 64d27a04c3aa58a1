# ============================================================================
# spr_eco.toml  sign-off configuration of the leakage recovery ECO
# ============================================================================

# Every table but [files], [frozen], the goals and the faults is that of
# spr.toml and changes with it.

include = "signoff/spr.limits.toml"
design  = "design.json"

# axi_clk is clk divided by two, with its rising edges on every other edge
# of clk at the ports.
related_clocks = [["clk", "axi_clk"]]

# The timer's audit of the exceptions at SS ran 56 minutes alone at four
# jobs (run 39) and past the 60 minutes of the default in the whole run of
# release 1.1 (run 46), so every time-out is taken six times.
patience = 6

[files]
synth = "build/flow/synth/spr.v"
def   = "build/eco/6_final.def"
gds   = "build/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Closed layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/layout/6_final.def"
keep   = ["ports", "pins", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = """the ECO only swaps the threshold flavour of cells off the clock tree, between masters of equal \
footprint and pins, and refills the gaps behind them in place, so no cell moves, no function or \
clock tree cell changes, and no wire or via changes on any layer"""

# ----------------------------------------------------------------------------
# Leakage
# ----------------------------------------------------------------------------

# Leakage at TT with the SRAMs. On the closed layout of run 35, the flow of
# release 1.1, the ECO's trial took it from 1.066 to 1.036 mW by the flow's
# own count (1.106 to 1.068 mW on release 1.0's layout), and 0.902 mW of
# that is the SRAMs' typical views, which no swap reaches. The bound leaves
# 0.002 mW over the trial (runs/area_recovery.rst).
[[goal]]
figure = "leakage_power_mw"
max    = 1.038

# ----------------------------------------------------------------------------
# Goals of release 1.1
# ----------------------------------------------------------------------------

# Release 1.1 takes out weight that serves no function, at its cause
# (runs/area_recovery.rst). Cell area at most 25,440 um2, 4% under release
# 1.0's 26,503.2 um2.
[[goal]]
figure = "cell_area_um2"
max    = 25440

# Power at TT on the workload at most 136.7 mW, 2% under release 1.0's
# 139.446 mW on this database.
[[goal]]
figure = "power_mw"
max    = 136.7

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
# Faults of the own scripts
# ----------------------------------------------------------------------------

# As in spr.toml, on the ECO database: the Vt mix with the RVT floor on a
# layout whose RVT logic cells all became LVT.
[[fault]]
name    = "rvt_under_floor"
build   = "python3 scripts/plant_def_fault.py build/eco/6_final.def --flavour R L"
command = "make --no-print-directory vt-mix VT_DESIGN=build/eco/6_final.def VT_RECOVERY=1"
says    = "under 30%"
needs   = ["build/eco/6_final.def"]
release = true

# The clock report on constraints that put axi_clk 40 ps behind its tree,
# as an axi_clk tree 40 ps later than clk's would.
[[fault]]
name    = "axi_clk_late"
build   = "echo 'set_clock_latency -source 40 [get_clocks axi_clk]' >> constraints/func.sdc"
command = "make --no-print-directory clock-report CLOCK_DESIGN=build/eco/6_final.odb"
says    = "axi_clk lies"
needs   = ["build/eco/6_final.odb"]
release = true

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points where the bumps of an assumed array land on the M9 straps:
# each rail on a 40 um grid that runs on past the block's edges, a VSS bump
# on the block's origin, the VDD bumps offset by half a pitch, and a 16 um
# pad on every strap of its net beneath it. scripts/bump_sources.py writes
# this table from the layout DEF whenever the outline or the grid changes.
[power]
sources.VDD = [
    ["M9", 26.380, 20.000], ["M9", 20.980, 20.000], ["M9", 15.580, 20.000], ["M9", 64.180, 20.000],
    ["M9", 58.780, 20.000], ["M9", 53.380, 20.000], ["M9", 107.380, 20.000], ["M9", 101.980, 20.000],
    ["M9", 96.580, 20.000], ["M9", 145.180, 20.000], ["M9", 139.780, 20.000], ["M9", 134.380, 20.000],
    ["M9", 182.980, 20.000], ["M9", 177.580, 20.000], ["M9", 172.180, 20.000], ["M9", 226.180, 20.000],
    ["M9", 220.780, 20.000], ["M9", 215.380, 20.000], ["M9", 263.980, 20.000], ["M9", 258.580, 20.000],
    ["M9", 253.180, 20.000], ["M9", 307.180, 20.000], ["M9", 301.780, 20.000], ["M9", 296.380, 20.000],
    ["M9", 26.380, 60.000], ["M9", 20.980, 60.000], ["M9", 15.580, 60.000], ["M9", 64.180, 60.000],
    ["M9", 58.780, 60.000], ["M9", 53.380, 60.000], ["M9", 107.380, 60.000], ["M9", 101.980, 60.000],
    ["M9", 96.580, 60.000], ["M9", 145.180, 60.000], ["M9", 139.780, 60.000], ["M9", 134.380, 60.000],
    ["M9", 182.980, 60.000], ["M9", 177.580, 60.000], ["M9", 172.180, 60.000], ["M9", 226.180, 60.000],
    ["M9", 220.780, 60.000], ["M9", 215.380, 60.000], ["M9", 263.980, 60.000], ["M9", 258.580, 60.000],
    ["M9", 253.180, 60.000], ["M9", 307.180, 60.000], ["M9", 301.780, 60.000], ["M9", 296.380, 60.000],
    ["M9", 26.380, 100.000], ["M9", 20.980, 100.000], ["M9", 15.580, 100.000], ["M9", 64.180, 100.000],
    ["M9", 58.780, 100.000], ["M9", 53.380, 100.000], ["M9", 107.380, 100.000], ["M9", 101.980, 100.000],
    ["M9", 96.580, 100.000], ["M9", 145.180, 100.000], ["M9", 139.780, 100.000], ["M9", 134.380, 100.000],
    ["M9", 182.980, 100.000], ["M9", 177.580, 100.000], ["M9", 172.180, 100.000], ["M9", 226.180, 100.000],
    ["M9", 220.780, 100.000], ["M9", 215.380, 100.000], ["M9", 263.980, 100.000], ["M9", 258.580, 100.000],
    ["M9", 253.180, 100.000], ["M9", 307.180, 100.000], ["M9", 301.780, 100.000], ["M9", 296.380, 100.000],
    ["M9", 26.380, 140.000], ["M9", 20.980, 140.000], ["M9", 15.580, 140.000], ["M9", 64.180, 140.000],
    ["M9", 58.780, 140.000], ["M9", 53.380, 140.000], ["M9", 107.380, 140.000], ["M9", 101.980, 140.000],
    ["M9", 96.580, 140.000], ["M9", 145.180, 140.000], ["M9", 139.780, 140.000], ["M9", 134.380, 140.000],
    ["M9", 182.980, 140.000], ["M9", 177.580, 140.000], ["M9", 172.180, 140.000], ["M9", 226.180, 140.000],
    ["M9", 220.780, 140.000], ["M9", 215.380, 140.000], ["M9", 263.980, 140.000], ["M9", 258.580, 140.000],
    ["M9", 253.180, 140.000], ["M9", 307.180, 140.000], ["M9", 301.780, 140.000], ["M9", 296.380, 140.000],
    ["M9", 26.380, 180.000], ["M9", 20.980, 180.000], ["M9", 15.580, 180.000], ["M9", 64.180, 180.000],
    ["M9", 58.780, 180.000], ["M9", 53.380, 180.000], ["M9", 107.380, 180.000], ["M9", 101.980, 180.000],
    ["M9", 96.580, 180.000], ["M9", 145.180, 180.000], ["M9", 139.780, 180.000], ["M9", 134.380, 180.000],
    ["M9", 182.980, 180.000], ["M9", 177.580, 180.000], ["M9", 172.180, 180.000], ["M9", 226.180, 180.000],
    ["M9", 220.780, 180.000], ["M9", 215.380, 180.000], ["M9", 263.980, 180.000], ["M9", 258.580, 180.000],
    ["M9", 253.180, 180.000], ["M9", 307.180, 180.000], ["M9", 301.780, 180.000], ["M9", 296.380, 180.000],
]
sources.VSS = [
    ["M9", 7.480, 1.040], ["M9", 2.080, 1.040], ["M9", 45.280, 1.040], ["M9", 39.880, 1.040],
    ["M9", 34.480, 1.040], ["M9", 83.080, 1.040], ["M9", 77.680, 1.040], ["M9", 72.280, 1.040],
    ["M9", 126.280, 1.040], ["M9", 120.880, 1.040], ["M9", 115.480, 1.040], ["M9", 164.080, 1.040],
    ["M9", 158.680, 1.040], ["M9", 153.280, 1.040], ["M9", 207.280, 1.040], ["M9", 201.880, 1.040],
    ["M9", 196.480, 1.040], ["M9", 245.080, 1.040], ["M9", 239.680, 1.040], ["M9", 234.280, 1.040],
    ["M9", 282.880, 1.040], ["M9", 277.480, 1.040], ["M9", 272.080, 1.040], ["M9", 315.280, 1.040],
    ["M9", 7.480, 40.000], ["M9", 2.080, 40.000], ["M9", 45.280, 40.000], ["M9", 39.880, 40.000],
    ["M9", 34.480, 40.000], ["M9", 83.080, 40.000], ["M9", 77.680, 40.000], ["M9", 72.280, 40.000],
    ["M9", 126.280, 40.000], ["M9", 120.880, 40.000], ["M9", 115.480, 40.000], ["M9", 164.080, 40.000],
    ["M9", 158.680, 40.000], ["M9", 153.280, 40.000], ["M9", 207.280, 40.000], ["M9", 201.880, 40.000],
    ["M9", 196.480, 40.000], ["M9", 245.080, 40.000], ["M9", 239.680, 40.000], ["M9", 234.280, 40.000],
    ["M9", 282.880, 40.000], ["M9", 277.480, 40.000], ["M9", 272.080, 40.000], ["M9", 315.280, 40.000],
    ["M9", 7.480, 80.000], ["M9", 2.080, 80.000], ["M9", 45.280, 80.000], ["M9", 39.880, 80.000],
    ["M9", 34.480, 80.000], ["M9", 83.080, 80.000], ["M9", 77.680, 80.000], ["M9", 72.280, 80.000],
    ["M9", 126.280, 80.000], ["M9", 120.880, 80.000], ["M9", 115.480, 80.000], ["M9", 164.080, 80.000],
    ["M9", 158.680, 80.000], ["M9", 153.280, 80.000], ["M9", 207.280, 80.000], ["M9", 201.880, 80.000],
    ["M9", 196.480, 80.000], ["M9", 245.080, 80.000], ["M9", 239.680, 80.000], ["M9", 234.280, 80.000],
    ["M9", 282.880, 80.000], ["M9", 277.480, 80.000], ["M9", 272.080, 80.000], ["M9", 315.280, 80.000],
    ["M9", 7.480, 120.000], ["M9", 2.080, 120.000], ["M9", 45.280, 120.000], ["M9", 39.880, 120.000],
    ["M9", 34.480, 120.000], ["M9", 83.080, 120.000], ["M9", 77.680, 120.000], ["M9", 72.280, 120.000],
    ["M9", 126.280, 120.000], ["M9", 120.880, 120.000], ["M9", 115.480, 120.000], ["M9", 164.080, 120.000],
    ["M9", 158.680, 120.000], ["M9", 153.280, 120.000], ["M9", 207.280, 120.000], ["M9", 201.880, 120.000],
    ["M9", 196.480, 120.000], ["M9", 245.080, 120.000], ["M9", 239.680, 120.000], ["M9", 234.280, 120.000],
    ["M9", 282.880, 120.000], ["M9", 277.480, 120.000], ["M9", 272.080, 120.000], ["M9", 315.280, 120.000],
    ["M9", 7.480, 160.000], ["M9", 2.080, 160.000], ["M9", 45.280, 160.000], ["M9", 39.880, 160.000],
    ["M9", 34.480, 160.000], ["M9", 83.080, 160.000], ["M9", 77.680, 160.000], ["M9", 72.280, 160.000],
    ["M9", 126.280, 160.000], ["M9", 120.880, 160.000], ["M9", 115.480, 160.000], ["M9", 164.080, 160.000],
    ["M9", 158.680, 160.000], ["M9", 153.280, 160.000], ["M9", 207.280, 160.000], ["M9", 201.880, 160.000],
    ["M9", 196.480, 160.000], ["M9", 245.080, 160.000], ["M9", 239.680, 160.000], ["M9", 234.280, 160.000],
    ["M9", 282.880, 160.000], ["M9", 277.480, 160.000], ["M9", 272.080, 160.000], ["M9", 315.280, 160.000],
    ["M9", 7.480, 200.000], ["M9", 2.080, 200.000], ["M9", 45.280, 200.000], ["M9", 39.880, 200.000],
    ["M9", 34.480, 200.000], ["M9", 83.080, 200.000], ["M9", 77.680, 200.000], ["M9", 72.280, 200.000],
    ["M9", 126.280, 200.000], ["M9", 120.880, 200.000], ["M9", 115.480, 200.000], ["M9", 164.080, 200.000],
    ["M9", 158.680, 200.000], ["M9", 153.280, 200.000], ["M9", 207.280, 200.000], ["M9", 201.880, 200.000],
    ["M9", 196.480, 200.000], ["M9", 245.080, 200.000], ["M9", 239.680, 200.000], ["M9", 234.280, 200.000],
    ["M9", 282.880, 200.000], ["M9", 277.480, 200.000], ["M9", 272.080, 200.000], ["M9", 315.280, 200.000],
]
