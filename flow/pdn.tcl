# ============================================================================
# pdn.tcl  M1 and M2 rails with an M8 and M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The net of the rail on the core's lower edge
set bottom_net VDD
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R" || [[$inst getBBox] yMin] != [$core yMin]} continue
    set bottom_net [expr {[$inst getOrient] eq "R0" ? "VSS" : "VDD"}]
    break
}
set second_supply [expr {$bottom_net eq "VDD" ? "GROUND" : "POWER"}]

# ----------------------------------------------------------------------------
# Rails and M9 straps
# ----------------------------------------------------------------------------

# M9 straps of 1.6 um for each net every 5.4 um. A wider strap than 1.805 um
# would need two cuts in every stack below it.
set m9_width 1.6
set m9_pitch 5.4

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}

# Rails reach M9 by single-cut stacks of minimum metal, which keep M3 to M7
# free of straps and cost each stack one track a layer.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -max_rows 1 \
    -min_width_layers {M3 M4 M5 M6 M7 M8}

# ----------------------------------------------------------------------------
# M8 straps
# ----------------------------------------------------------------------------

# Every rail has an M8 strap of its own net above it, 0.144 um wide, which
# the stacks of that rail pass through. Wider M8 straps would cover the
# other net's rails, whose stacks cannot pass. The straps form a grid of
# their own, because pdngen takes M8 for the first layer above the rails.
set m8_width 0.144

define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -spacing [expr {0.27 - $m8_width}] -pitch 0.54 \
    -offset 0.27 -starts_with $second_supply
add_pdn_stripe -grid mesh -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset 1.0
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $build_dir/pdn_failed_vias.txt

# A rail stack that ends under an M8 strap of its net stops there, because
# the strap's via array to M9 already holds the cut that pdngen puts on top
# of the stack. The rails at the core's edges keep theirs.
set m8 [[ord::get_db_tech] findLayer M8]
foreach net {VDD VSS} {
    set tops [dict create]
    set cuts {}
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[$sbox getTechLayer] eq $m8 && [$sbox getDY] >= round($m8_width * $dbu)} {
                    lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            set place [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            switch [[$via getBottomLayer] getName] {
                M7 { dict set tops $place 1 }
                M8 {
                    set params [$via getViaParams]
                    if {[$params getNumCutRows] * [$params getNumCutCols] == 1} { lappend cuts [list $sbox $place] }
                }
            }
        }
    }
    set removed 0
    foreach entry $cuts {
        lassign $entry sbox place
        if {![dict exists $tops $place]} continue
        lassign $place x y
        foreach box $straps {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                odb::dbSBox_destroy $sbox
                incr removed
                break
            }
        }
    }
    puts "pdn: $removed $net stack cuts to M9 left to the via arrays"
}

# ----------------------------------------------------------------------------
# Macro stacks
# ----------------------------------------------------------------------------

# The M8 straps run on over the macros and join the channels between them.
# A macro's M4 supply pins reach them by single-cut stacks where a pin lies
# under an M8 strap of its net, beneath an M9 strap of that net. Stacks
# elsewhere would pass through the other net's M8 straps.
set tech [ord::get_db_tech]

# The cut of each level, as pdngen made it for the rail stacks
set stack_vias [dict create]
foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom in {M4 M5 M6 M7} && ![dict exists $stack_vias $bottom]} {
            dict set stack_vias $bottom $via
        }
    }
}
if {[dict size $stack_vias] != 4} {
    error "pdn: found the stack cuts of [dict keys $stack_vias] only"
}

# Straps of each net by layer, as boxes in database units
proc net_straps {net layer} {
    set boxes {}
    set wanted [[ord::get_db_tech] findLayer $layer]
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $wanted} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

# Patches on M5 to M7 hold the pads of each macro stack to one rectangle
# of at least the minimum area, as pdngen draws them on the rail stacks.
set least_overlap [expr {round(0.04 * $dbu)}]
set patches [list M5 [expr {round(0.023 * $dbu)}] [expr {round(0.027 * $dbu)}] \
                  M6 [expr {round(0.027 * $dbu)}] [expr {round(0.027 * $dbu)}] \
                  M7 [expr {round(0.016 * $dbu)}] [expr {round(0.035 * $dbu)}]]
foreach net {VDD VSS} {
    set m8_straps [net_straps $net M8]
    set m9_straps [net_straps $net M9]
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set stacks 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne $net} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] ne "M4"} continue
                    set rect [odb::Rect]
                    $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                    [$inst getTransform] apply $rect
                    lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            foreach m8 $m8_straps {
                lassign $m8 ax0 ay0 ax1 ay1
                set low  [expr {max($py0, $ay0)}]
                set high [expr {min($py1, $ay1)}]
                if {$high - $low < $least_overlap} continue
                set y [expr {($low + $high) / 2}]
                foreach m9 $m9_straps {
                    lassign $m9 bx0 by0 bx1 by1
                    set x [expr {($bx0 + $bx1) / 2}]
                    if {$x < $px0 + $least_overlap || $x > $px1 - $least_overlap} continue
                    if {$x < $ax0 || $x > $ax1 || $y < $by0 || $y > $by1} continue
                    foreach level {M4 M5 M6 M7} {
                        odb::dbSBox_create $swire [dict get $stack_vias $level] $x $y STRIPE
                    }
                    foreach {layer half_x half_y} $patches {
                        odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x - $half_x}] [expr {$y - $half_y}] \
                            [expr {$x + $half_x}] [expr {$y + $half_y}] STRIPE
                    }
                    incr stacks
                }
            }
        }
    }
    puts "pdn: $stacks $net stacks onto macro pins"
}

check_power_grid -net VDD
check_power_grid -net VSS
