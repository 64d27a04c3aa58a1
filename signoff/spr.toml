# ============================================================================
# spr.toml  sign-off configuration of the spr block
# ============================================================================

include = "signoff/spr.limits.toml"
design  = "design.json"

# axi_clk is clk divided by two, with its rising edges on every other edge
# of clk at the ports.
related_clocks = [["clk", "axi_clk"]]

# The timer's audit of the exceptions at SS ran 56 minutes alone at four
# jobs (run 39) and past the 60 minutes of the default in the whole run of
# release 1.1 (run 46), so every time-out is taken six times.
patience = 6

# CI judges the placed layout of its own flow with -D layout=...3_place.def
# and -D stage=placed, so that the die-area goal has a figure there too. The
# stage names the run, so that an item left open on the routed layout is
# listed for that layout alone.
name = "spr-$stage"

[vars]
layout = "build/flow/layout/6_final.def"
stage  = "routed"

[files]
synth = "build/flow/synth/spr.v"
def   = "$layout"
gds   = "build/flow/layout/6_final.gds"

# ----------------------------------------------------------------------------
# Goals of release 1.1
# ----------------------------------------------------------------------------

# Release 1.1 takes out weight that serves no function, at its cause
# (runs/area_recovery.rst). Cell area at most 25,440 um2, 4% under release
# 1.0's 26,503.2 um2.
[[goal]]
figure = "cell_area_um2"
max    = 25440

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

# Release runs plant each fault in a copy of the project and its build, and
# the own script must pass on the clean copy and fail on the planted one.

# The floorplan check on a placed layout with bank 2 turned on its side.
[[fault]]
name    = "bank_turned"
build   = "python3 scripts/plant_def_fault.py build/flow/layout/3_place.def --turn 'u_ref_banks.g_bank[2].u_sram.u_macro' R90"
command = "python3 scripts/check_floorplan.py --def build/flow/layout/3_place.def --floorplan build/flow/layout/2_floorplan.def --setup flow/setup.tcl"
says    = "stands R90, not upright"
needs   = ["build/flow/layout/3_place.def", "build/flow/layout/2_floorplan.def"]
release = true

# The Vt mix on a routed layout whose RVT logic cells all became SLVT.
[[fault]]
name    = "slvt_over_ceiling"
build   = "python3 scripts/plant_def_fault.py build/flow/layout/6_final.def --flavour R SL"
command = "make --no-print-directory vt-mix VT_DESIGN=build/flow/layout/6_final.def VT_RECOVERY=0"
says    = "over 35%"
needs   = ["build/flow/layout/6_final.def"]
release = true

# The hand-off views' check on views whose typical Liberty view lacks the
# md_valid pin. The views are built in the copy, and the damaged view is
# newer than the check, so the command checks again.
[[fault]]
name    = "view_pin_missing"
build   = "make --no-print-directory handoff-views DATABASE=build/flow/layout VIEWS=build/handoff/closed VT_RECOVERY=0 && python3 scripts/drop_view_pin.py build/handoff/closed/spr_func_typ.lib md_valid > build/handoff/typ.lib && mv build/handoff/typ.lib build/handoff/closed/spr_func_typ.lib"
command = "make --no-print-directory handoff-views DATABASE=build/flow/layout VIEWS=build/handoff/closed VT_RECOVERY=0"
says    = "md_valid is missing"
needs   = ["build/flow/layout/6_final.odb", "build/flow/layout/6_final.spef", "build/flow/layout/6_final.gds",
           "build/flow/layout/6_final.v"]
release = true

# The clock report on constraints that put axi_clk 40 ps behind its tree,
# as an axi_clk tree 40 ps later than clk's would.
[[fault]]
name    = "axi_clk_late"
build   = "echo 'set_clock_latency -source 40 [get_clocks axi_clk]' >> constraints/func.sdc"
command = "make --no-print-directory clock-report CLOCK_DESIGN=build/flow/layout/6_final.odb"
says    = "axi_clk lies"
needs   = ["build/flow/layout/6_final.odb"]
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
