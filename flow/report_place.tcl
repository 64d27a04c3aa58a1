# ============================================================================
# report_place.tcl  timing, Vt mix, density and route estimate after placement
# ============================================================================

set report_file $build_dir/3_place_report.txt
set report [open $report_file w]

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach clock {clk axi_clk} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $paths] ? [[lindex $paths 0] slack] : 0.0}]
    set tns 0.0
    foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [$path slack]}]
    }
    puts $report [format "setup %-8s WNS %8.1f ps  TNS %10.1f ps" $clock [sta::time_sta_ui $slack] [sta::time_sta_ui $tns]]
}
with_output_to_variable checks { report_checks -path_delay max -group_path_count 3 -format end }
puts $report $checks

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

set vt_count [dict create L 0 R 0 SL 0]
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
        incr logic_cells
    }
}
dict for {vt count} $vt_count {
    puts $report [format "cells %-4s %7d  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $logic_cells}]]
}
puts $report [format "cells all  %7d" $logic_cells]

# ----------------------------------------------------------------------------
# Density by region
# ----------------------------------------------------------------------------

# Cell area over the row area of each region, counting cells by centre
dict for {name box} $regions {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set area 0.0
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        set width  [expr {min($x1, [$bbox xMax]) - max($x0, [$bbox xMin])}]
        set height [expr {min($y1, [$bbox yMax]) - max($y0, [$bbox yMin])}]
        if {$width > 0 && $height > 0} { set area [expr {$area + double($width) * $height}] }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set bbox [$inst getBBox]
        set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    puts $report [format "density %-13s %5.1f%% of %8.1f um2" $name \
                      [expr {$area > 0 ? 100.0 * $used / $area : 0.0}] [expr {$area / $dbu / $dbu}]]
}

# ----------------------------------------------------------------------------
# Global route estimate
# ----------------------------------------------------------------------------

global_route -allow_congestion -guide_file $build_dir/3_place.guide \
    -congestion_report_file $build_dir/3_place_congestion.rpt
with_output_to_variable usage { report_wire_length -summary -global_route }
puts $report $usage

close $report
puts [read [open $report_file]]
