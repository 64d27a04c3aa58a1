# ============================================================================
# ir.tcl  static drop estimate of a saved layout stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set build_dir    $::env(SPR_BUILD)
set stage        $::env(SPR_STAGE)
set out_dir      $::env(SPR_OUT)

set_thread_count $::env(SPR_THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

define_corners typ
foreach vt {L R SL} {
    read_liberty -corner typ $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
    read_liberty -corner typ $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
    read_liberty -corner typ $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
    read_liberty -corner typ $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
    read_liberty -corner typ $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty -corner typ $lib_dir/fakeram_256x128.lib
read_liberty -corner typ $lib_dir/fakeram_256x64.lib

read_db $build_dir/$stage.odb
read_sdc $::env(SPR_SDC)
set_propagated_clock [all_clocks]

# Kit values of the extraction rules, M8 and M9 included
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.3e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.3e-1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Data nets toggle at the rate that gives the workload's power at TT, with
# the SRAMs at full access as the drop limit asks.
set activity [expr {[info exists ::env(SPR_ACTIVITY)] ? $::env(SPR_ACTIVITY) : 0.1}]
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
report_power -corner typ

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Bumps of each rail on a square grid that runs on past the block's edges,
# the rails offset by half a pitch, each a 16 um pad over the M9 straps
# beneath it. Pads over the edge feed the part of the block under them.
set bump_pitch [expr {[info exists ::env(SPR_BUMP_PITCH)] ? $::env(SPR_BUMP_PITCH) : 40.0}]
set pad_size   16.0
set volts      0.7

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set x0 [expr {double([$die xMin]) / $dbu}]
set y0 [expr {double([$die yMin]) / $dbu}]
set x1 [expr {double([$die xMax]) / $dbu}]
set y1 [expr {double([$die yMax]) / $dbu}]

foreach {net offset} {VDD 0.5 VSS 0.0} {
    set file [open $out_dir/ir_$net.vsrc w]
    for {set y [expr {$y0 + $offset * $bump_pitch}]} {$y - $pad_size / 2 < $y1} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$x0 + $offset * $bump_pitch}]} {$x - $pad_size / 2 < $x1} {set x [expr {$x + $bump_pitch}]} {
            puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad_size [expr {$net eq "VDD" ? $volts : 0.0}]]
        }
    }
    close $file
}

# ----------------------------------------------------------------------------
# Drop by net
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner typ -vsrc $out_dir/ir_$net.vsrc \
        -voltage_file $out_dir/ir_$net.csv -enable_em -em_outfile $out_dir/ir_${net}_current.csv

    set worst 0.0
    set total 0.0
    set count 0
    set file [open $out_dir/ir_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - ($net eq "VDD" ? $volts : 0.0))}]
        set worst [expr {max($worst, $drop)}]
        set total [expr {$total + $drop}]
        incr count
    }
    close $file
    if {$count == 0} { error "ir: no pin voltages of $net" }
    puts [format "ir: %s worst drop %.1f mV (%.2f%%), average %.1f mV over %d pins" \
              $net [expr {1000 * $worst}] [expr {100 * $worst / $volts}] [expr {1000 * $total / $count}] $count]
}
