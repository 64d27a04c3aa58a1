# ============================================================================
# synth.tcl  gatesyn synthesis of spr at the slow corner
# ============================================================================

set out_dir  [lindex $argv 0]
set top      $::env(SPR_TOP)
set threads  $::env(SPR_THREADS)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Every Vt at the slow corner. LVT is read first for the units; the leakage
# price below keeps SLVT to the paths that need it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Flops map to DFFHQNx1 alone, whose scan twin SDFHx1 the layout flow swaps
# in. DFFHQx4 has no scan twin. Latches, scan cells and the larger clock
# gates are left to the layout flow.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DHL* DLL* SDF* DFFASRHQNx1_*
    ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and are neither merged nor dropped when equal
# or constant, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SPR_RTL)
link_design $top

# Instantiated clock gates and reset synchronizer flops stay as written
set kept_cells [get_cells -hierarchical -quiet -filter {ref_name =~ ICGx1_* || ref_name =~ DFFASRHQNx1_*}]
if {[llength $kept_cells]} { set_dont_touch $kept_cells }

# ----------------------------------------------------------------------------
# Constraints and gating
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SPR_SDC)

# A gate for fewer than eight registers costs more clock tree than it saves.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

set_layout_estimate -figures {leak_price 0.10}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage             > $out_dir/cells.txt
report_checks -path_count 20  > $out_dir/paths.txt
write_hints $out_dir/hints
write_register_record $out_dir/registers.txt
write_netlist $out_dir/spr.v
