# ============================================================================
# vt_mix.tcl  cell counts by threshold voltage flavour
# ============================================================================

set design   $::env(SPR_DESIGN)
set recovery [expr {[info exists ::env(SPR_VT_RECOVERY)] && $::env(SPR_VT_RECOVERY) ne "0"}]

set slvt_ceiling 35.0
set rvt_floor    30.0

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram_256x128.lef
    read_lef $lef_dir/fakeram_256x64.lef
    read_def $design
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

# Fill, decap and taps carry no logic and are left out, as are the macros.
set counts [dict create RVT 0 LVT 0 SLVT 0]
set other  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    switch -regexp -- $name {
        {_ASAP7_75t_R$}  { dict incr counts RVT }
        {_ASAP7_75t_L$}  { dict incr counts LVT }
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        default          { incr other }
    }
}
set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] + $other}]
if {$cells == 0} {
    puts "vt mix: no standard cells in $design"
    exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "vt mix of [file tail $design]"
puts [format "  %-6s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
    puts [format "  %-6s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
if {$other} {
    puts [format "  %-6s %8d %7.1f%%" other $other [expr {100.0 * $other / $cells}]]
}
puts [format "  %-6s %8d" all $cells]

set faults {}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set rvt_share  [expr {100.0 * [dict get $counts RVT] / $cells}]
if {$slvt_share > $slvt_ceiling} {
    lappend faults [format "SLVT %.1f%% of cells, over %.0f%%" $slvt_share $slvt_ceiling]
}
if {$recovery && $rvt_share < $rvt_floor} {
    lappend faults [format "RVT %.1f%% of cells, under %.0f%%" $rvt_share $rvt_floor]
}
if {$other} {
    lappend faults "$other cells of no known flavour"
}

foreach fault $faults { puts "FAIL $fault" }
puts "vt mix: [expr {[llength $faults] ? "failed" : "passed"}][expr {$recovery ? " with the RVT floor" : ""}]"
exit [expr {[llength $faults] ? 1 : 0}]
