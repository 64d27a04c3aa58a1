# ============================================================================
# spr.limits.toml  sign-off limits of the spr block
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000          # ceiling, twice the planned 50,000 cells

[limits]
ir_drop_pct = 2         # static drop on each rail

[routing]
top_layer = "M7"        # signal and clock; M8 and M9 carry supplies only

[power]
macro_mw.fakeram_256x128 = 3.0    # full access
macro_mw.fakeram_256x64  = 2.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name      = ["is_*", "org_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = ["md_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["ref_*"]
modes     = ["func"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name      = ["pt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# At most one CTU per 20,000 cycles over the engine count
[[goal]]
figure = "ctu_cycles_x_engines"
value  = "bench_ctu_cycles * bench_engines"
max    = 20000

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze: 1.6:1 at 53% starting utilization of the frozen
# netlist, core 319.3 x 199.5 um in a die of 321.5 x 201.7 um
[[goal]]
figure = "die_area_um2"
max    = 64836
