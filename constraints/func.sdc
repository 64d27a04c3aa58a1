# ============================================================================
# func.sdc  functional mode constraints of spr
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 889
set axi_period  1778

create_clock -name clk     -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period $axi_period  -waveform [list 0 [expr {$axi_period / 2.0}]]  [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock ports may arrive up to 20 ps apart at each instance, as the
# integration notes allow, so paths between the clocks carry that skew on
# top of their own uncertainty in both directions.
set port_skew 20
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {27 + $port_skew}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold  [expr {8 + $port_skew}]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift is off in functional mode, which also opens the clock gates' test
# enables and the macro enables that scan_en blocks.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are characterized at the typical corner only.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Integer search and original luma, north edge
set north_in  [get_ports {is_valid is_data[*] org_valid org_data[*]}]
set north_out [get_ports {is_ready org_ready}]
set_input_delay  {*}$core_edge -max 355 $north_in
set_input_delay  {*}$core_edge -min 0   $north_in
set_output_delay {*}$core_edge -max 355 $north_out
set_output_delay {*}$core_edge -min 0   $north_out

# Reference fetch, south edge
set fetch_in  [get_ports {ref_req_ready ref_rsp_valid ref_rsp_data[*]}]
set fetch_out [get_ports {ref_req_valid ref_req_data[*] ref_rsp_ready}]
set_input_delay  {*}$core_edge -max 490 $fetch_in
set_input_delay  {*}$core_edge -min 0   $fetch_in
set_output_delay {*}$core_edge -max 490 $fetch_out
set_output_delay {*}$core_edge -min 0   $fetch_out

# Mode decision, south edge
set result_in  [get_ports md_ready]
set result_out [get_ports {md_valid md_data[*]}]
set_input_delay  {*}$core_edge -max 400 $result_in
set_input_delay  {*}$core_edge -min 0   $result_in
set_output_delay {*}$core_edge -max 400 $result_out
set_output_delay {*}$core_edge -min 0   $result_out

# Reconstructed-pixel bus, west in and east out
set_input_delay  {*}$core_edge -max 445 [get_ports {pt_in_data[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {pt_in_data[*]}]
set_output_delay {*}$core_edge -max 445 [get_ports {pt_out_data[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {pt_out_data[*]}]

# Scan ports of the clk chains
set scan_budget   [expr {0.40 * $core_period}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                              scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay  {*}$core_edge -min 0            $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0            $core_scan_out

# ----------------------------------------------------------------------------
# Port budgets on axi_clk
# ----------------------------------------------------------------------------

set axi_edge [at_mean_arrival axi_clk]

# AXI4-Lite slave, west edge
set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                        s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                        s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi_edge -max 800 $axi_in
set_input_delay  {*}$axi_edge -min 0   $axi_in
set_output_delay {*}$axi_edge -max 800 $axi_out
set_output_delay {*}$axi_edge -min 0   $axi_out

# Chain 15 starts in the axi_clk registers, ahead of a lockup latch
set axi_scan_budget [expr {0.40 * $axi_period}]
set_input_delay {*}$axi_edge -max $axi_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$axi_edge -min 0                [get_ports {scan_in[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous to clk. It reaches the clear pins of its
# synchronizer and, through them, the valid and ready gating, the
# synchronous resets and the registered copy of the reset, and must do so
# within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Removal at the synchronizer is met by its own release on the second clk
# edge, so the asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asynchronous to axi_clk and is bounded to one AXI period
# into its synchronizer and, through it, the AXI valid and ready gating,
# the synchronous resets and the registered copy of the reset.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
# Release is synchronous through the synchronizer, so assertion needs no
# hold check.
set_false_path -hold -from [get_ports axi_rst_n]
