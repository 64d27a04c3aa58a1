# ============================================================================
# shift.sdc  scan shift mode constraints of spr
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports at the shift rate.
set shift_period 10000

create_clock -name clk     -period $shift_period -waveform [list 0 [expr {$shift_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2.0}]] [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan_en high, which selects the scan data of every scan flop
# and holds the macro enables low.
set_case_analysis 1 [get_ports scan_en]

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
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival axi_clk]
set budget    [expr {0.40 * $shift_period}]

# Ports on clk
set core_in  [get_ports {is_valid is_data[*] org_valid org_data[*]
                         ref_req_ready ref_rsp_valid ref_rsp_data[*] md_ready
                         pt_in_data[*]
                         scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                         scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {is_ready org_ready ref_req_valid ref_req_data[*] ref_rsp_ready
                         md_valid md_data[*] pt_out_data[*] scan_out[*]}]
set_input_delay  {*}$core_edge -max $budget $core_in
set_input_delay  {*}$core_edge -min 0       $core_in
set_output_delay {*}$core_edge -max $budget $core_out
set_output_delay {*}$core_edge -min 0       $core_out

# Ports on axi_clk, with chain 15 starting in the AXI registers
set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                        s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_in[15]}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                        s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi_edge -max $budget $axi_in
set_input_delay  {*}$axi_edge -min 0       $axi_in
set_output_delay {*}$axi_edge -max $budget $axi_out
set_output_delay {*}$axi_edge -min 0       $axi_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous to the tester clocks and is bounded to one shift
# period into its synchronizer and the gating behind it.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# Release is synchronous through the synchronizer, so assertion needs no
# hold check.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n likewise, into the AXI synchronizer.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports axi_rst_n]
# Release is synchronous through the synchronizer, so assertion needs no
# hold check.
set_false_path -hold -from [get_ports axi_rst_n]
