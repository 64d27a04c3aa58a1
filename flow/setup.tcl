# ============================================================================
# setup.tcl  technology, libraries and settings of the spr flow
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set build_dir    $::env(SPR_BUILD)
set sdc_file     $::env(SPR_SDC)

set_thread_count $::env(SPR_THREADS)

# Commands that only some routers have are called by role from this file.
source $::env(SPR_LAYOUT_HOOKS)

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is repaired and judged at the slow corner, hold at both. The SRAM
# views are typical only and stand in at both corners. A session that
# writes timing views names one corner in SPR_CORNER and loads it alone.
# The typical corner is loaded only where a session names it.
set corners {slow SS fast FF}
if {[info exists ::env(SPR_CORNER)] && $::env(SPR_CORNER) ne ""} {
    set corners [dict filter {slow SS typ TT fast FF} key $::env(SPR_CORNER)]
}
define_corners {*}[dict keys $corners]

dict for {corner process} $corners {
    foreach vt {L R SL} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# Repair buffers, hold buffers and sizing stay out of the thin and the
# scan-less cells. SLVT is limited by the repair settings of each stage.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHL* DFFASRHQNx1_* SDFL*
    ICGx2p67DC_* ICGx4DC_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
}

# Hold repair alone may use the kit's RVT delay cells. At FF an HB4xp67
# gives about 36 ps for the area of a BUFx4, and a BUFx2 15 ps for 0.073
# um2, so a delay cell mends a hold miss with about 1.7 times the delay
# for its area (runs/area_recovery.rst). Every other repair keeps them
# barred.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
}

set tap_cell  TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7

# Estimates take the extraction rules last, so that they foretell the
# extracted wires. Without them the clock trees were estimated 27 ps slower
# than extraction at the slow corner, and 3 ps slower with them.
proc load_parasitics {} {
    source $::platform_dir/setRC.tcl
    # The platform leaves the supply layers without resistance.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.3e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.3e-1
    estimate_from_rules $::platform_dir/rcx_patterns.rules
}
