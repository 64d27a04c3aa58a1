# ============================================================================
# layout_figures.tcl  cell count, window density and bus crossing of a stage
# ============================================================================

set design     $::env(SPR_DESIGN)
set guide_file $::env(SPR_GUIDE)
set north_y0   $::env(SPR_NORTH_Y0)

read_db $design
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
}
puts "figures: $cells cells without taps, fill and decap"

# ----------------------------------------------------------------------------
# Density of 10 um windows
# ----------------------------------------------------------------------------

# Cell area by centre over the row area of each window. Windows with less
# than half their area in rows lie at macro edges and are left out.
set tile [expr {10 * $dbu}]
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set row_area  [dict create]
set cell_area [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [expr {([$box xMin] - $origin_x) / $tile}]} {$x * $tile + $origin_x < [$box xMax]} {incr x} {
        set y [expr {(([$box yMin] + [$box yMax]) / 2 - $origin_y) / $tile}]
        set low  [expr {max([$box xMin], $x * $tile + $origin_x)}]
        set high [expr {min([$box xMax], ($x + 1) * $tile + $origin_x)}]
        dict incr row_area "$x $y" [expr {($high - $low) * ([$box yMax] - [$box yMin])}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 - $origin_x) / $tile}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2 - $origin_y) / $tile}]
    dict incr cell_area "$x $y" [expr {[$master getWidth] * [$master getHeight]}]
}
set densities {}
dict for {key area} $row_area {
    if {$area < $tile * $tile / 2 || ![dict exists $cell_area $key]} continue
    lappend densities [expr {100.0 * [dict get $cell_area $key] / $area}]
}
set densities [lsort -real -decreasing $densities]
set busiest [lrange $densities 0 9]
puts [format "figures: busiest 10 um window %.1f%%, mean of the ten busiest %.1f%%, of %d windows" \
          [lindex $busiest 0] [expr {[tcl::mathop::+ {*}$busiest] / [llength $busiest]}] [llength $densities]]

# ----------------------------------------------------------------------------
# Pass-through crossing
# ----------------------------------------------------------------------------

# Nets from each west stage register through buffers and inverters to the
# east stage registers
set front {}
foreach inst [$block getInsts] {
    if {![string match {u_passthru.stage_west_q*} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
    }
}
set crossing [dict create]
set reached 0
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {[dict exists $crossing [$net getName]]} continue
        dict set crossing [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match {u_passthru.stage_east_q*} [$inst getName]]} {
                incr reached
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
    }
    set front $next
}
if {$reached == 0} { error "figures: no crossing net reaches an east stage register" }

set length  [dict create]
set total   0
set north   0
set channel [open $guide_file]
set net ""
while {[gets $channel line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $line ni {( )}} {
        set net [expr {[dict exists $crossing $line] ? $line : ""}]
    } elseif {$net ne "" && [llength $words] == 5} {
        lassign $words x0 y0 x1 y1 layer
        set run [expr {max($x1 - $x0, $y1 - $y0)}]
        dict incr length $layer $run
        incr total $run
        if {$y0 >= $north_y0 * $dbu} { incr north $run }
    }
}
close $channel
if {$total == 0} { error "figures: no guide of a crossing net in $guide_file" }
set shares {}
foreach layer [lsort [dict keys $length]] {
    lappend shares [format "%s %.0f%%" $layer [expr {100.0 * [dict get $length $layer] / $total}]]
}
puts [format "figures: crossing of %d nets to %d east inputs, guides by layer %s, %.1f%% in the north band" \
          [dict size $crossing] $reached [join $shares ", "] [expr {100.0 * $north / $total}]]
