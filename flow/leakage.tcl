# ============================================================================
# leakage.tcl  leakage power and Vt mix of a layout
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set process      $::env(SPR_PROCESS)
set design       $::env(SPR_DESIGN)

# ----------------------------------------------------------------------------
# Technology and one corner's libraries
# ----------------------------------------------------------------------------

# TT is sign-off's power corner and lies outside the flow's corners, so the
# libraries are read here by process alone. Leakage needs no activity.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $design

# ----------------------------------------------------------------------------
# Leakage and counts
# ----------------------------------------------------------------------------

# Fill, decap and taps carry no logic and are left out of the counts, as in
# the Vt-mix check. The SRAMs' leakage is their typical view's at both
# corners.
set counts  [dict create RVT 0 LVT 0 SLVT 0]
set leakage [dict create cells 0.0 srams 0.0]
set scene   [sta::cmd_scene]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set power  [lindex [sta::instance_power $inst $scene] 2]
    if {[string match fakeram_* $master]} {
        dict set leakage srams [expr {[dict get $leakage srams] + $power}]
        continue
    }
    dict set leakage cells [expr {[dict get $leakage cells] + $power}]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    switch -regexp -- $master {
        {_ASAP7_75t_R$}  { dict incr counts RVT }
        {_ASAP7_75t_L$}  { dict incr counts LVT }
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        default          { error "leakage: $master has no known flavour" }
    }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set line  [format "leakage %-6s %-7s %10.4f %10.4f %10.4f" $process $::env(SPR_LABEL) \
               [expr {1e3 * [dict get $leakage cells]}] [expr {1e3 * [dict get $leakage srams]}] \
               [expr {1e3 * ([dict get $leakage cells] + [dict get $leakage srams])}]]
dict for {flavour count} $counts {
    append line [format " %7d %5.1f%%" $count [expr {100.0 * $count / $cells}]]
}
puts $line
