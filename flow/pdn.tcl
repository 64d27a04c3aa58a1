# ============================================================================
# pdn.tcl  M1 and M2 rails with an M8 and M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails, M9 straps and via stacks
# ----------------------------------------------------------------------------

# VDD and VSS straps every 10.8 um, so that every macro of 16.72 um is
# crossed by at least one M9 strap of each net.
set m9_width 1.6
set m9_pitch 10.8

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}

# Rails reach M9 by single-cut stacks of minimum metal, which keep M3 to M8
# free of straps and cost each stack one track a layer.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -max_rows 1 \
    -min_width_layers {M3 M4 M5 M6 M7 M8}

define_pdn_grid -name srams -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram_256x64} -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M9} -max_columns 1 -max_rows 1 \
    -min_width_layers {M5 M6 M7 M8}

pdngen

# ----------------------------------------------------------------------------
# M8 straps
# ----------------------------------------------------------------------------

# pdngen treats M8 as the first layer above the rails and fails on its
# channels, so the M8 straps are drawn here. Each lies on a rail of its own
# net and joins M9 through the M8 pads of the stacks it covers; the other
# net's stacks stand 0.27 um away. Straps stop short of the macros, whose
# supply stacks lie at other heights.
set m8_width 0.144
set m8_pitch 8.64

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m8    [[ord::get_db_tech] findLayer M8]
set core  [$block getCoreArea]

set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - round(1.08 * $dbu)}] [expr {[$box yMin] - round(1.08 * $dbu)}] \
                          [expr {[$box xMax] + round(1.08 * $dbu)}] [expr {[$box yMax] + round(1.08 * $dbu)}]]
}

# The net of the rail on the core's lower edge
set m2 [[ord::get_db_tech] findLayer M2]
set bottom_net ""
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] eq $m2 && abs(([$sbox yMin] + [$sbox yMax]) / 2 - [$core yMin]) < 2} {
                set bottom_net $net
            }
        }
    }
}
set top_net [expr {$bottom_net eq "VSS" ? "VDD" : "VSS"}]

set half [expr {round($m8_width * $dbu / 2)}]
foreach {net first} [list $bottom_net 0.54 $top_net 4.59] {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    for {set y [expr {[$core yMin] + round($first * $dbu)}]} {$y + $half < [$core yMax]} \
        {set y [expr {$y + round($m8_pitch * $dbu)}]} {
        set spans [list [list [$core xMin] [$core xMax]]]
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$y + $half <= $y0 || $y - $half >= $y1} continue
            set spans [concat {*}[lmap span $spans {
                lassign $span left right
                set parts {}
                if {$x0 > $left}  { lappend parts [list $left [expr {min($right, $x0)}]] }
                if {$x1 < $right} { lappend parts [list [expr {max($left, $x1)}] $right] }
                set parts
            }]]
        }
        foreach span $spans {
            lassign $span left right
            if {$right - $left > 2 * $dbu} {
                odb::dbSBox_create $swire $m8 $left [expr {$y - $half}] $right [expr {$y + $half}] STRIPE
            }
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
