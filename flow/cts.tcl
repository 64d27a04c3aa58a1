# ============================================================================
# cts.tcl  clock trees and repair behind them
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $build_dir/3_place.odb
require_matches
read_sdc $sdc_file
load_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Setup repair at placement may take out the buffer of a port. Every
# switching port gets one back here, and the port buffers are kept from
# here on. The clock ports are left to the trees, and the reserved outputs
# stay on their tie cells.
proc port_nets {} {
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
        set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
        if {[llength $cells] && ![llength [lsearch -all $cells TIE*]]} { lappend nets $net }
    }
    return $nets
}

set added 0
foreach net [port_nets] {
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength [lsearch -all -inline -not -regexp $cells {^(BUF|INV)}]]} {
        insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer -net_name port_buffer
        incr added
    }
}

set port_buffers {}
foreach net [port_nets] {
    foreach iterm [$net getITerms] { lappend port_buffers [[$iterm getInst] getName] }
}
set_dont_touch [get_cells $port_buffers]
puts "cts: $added port buffers put back, [llength $port_buffers] kept"

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a branch of their own, balanced
# apart from the registers. Their clock pins are taken off before the tree
# is built and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [[$pin getNet] getName]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Both trees take the same LVT buffers, so that clk and axi_clk track over
# corners. The skew bound keeps the builder from trading skew for slack.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 30
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a leaf buffer of its own, fed from the same net as the
# nearest ungated leaf of its clock. A clock pin of 25 fF would load a leaf
# net like fifty registers, and a leaf cell smaller than BUFx12f left the
# SRAMs up to 30 ps behind the registers at the slow corner.
foreach {pin net_name} $sram_clocks {
    set leaves [dict create]
    foreach sink [clock_sinks $net_name] {
        lassign $sink sink_pin depth gated
        if {$gated} continue
        set driver [[$sink_pin getNet] getFirstOutput]
        if {$driver ne "NULL"} { dict set leaves [[$driver getInst] getName] $driver }
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best 0
    dict for {name driver} $leaves {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest [$driver getInst]
            set best $distance
        }
    }
    if {$nearest eq ""} { error "flow check: no leaf of $net_name for [[$pin getInst] getName]" }
    set feed [[$nearest findITerm A] getNet]
    $pin connect $feed
    set sram [[$pin getInst] getName]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $sram/clk] \
        -buffer_name sram_clock -net_name sram_clock \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    puts [format "cts: %s clocked beside %s, %.1f um away" $sram [$nearest getName] [expr {double($best) / $dbu}]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# axi_clk balanced to clk
# ----------------------------------------------------------------------------

# The builder balances each clock alone, and the small axi_clk tree would
# reach its registers some 300 ps before clk. Buffers of the tree's root
# cell are added at the axi_clk port one at a time until its mean latency
# at the slow corner is nearest that of clk, so that the paths between the
# clocks see the same cells and wires at every corner.
set balance_tolerance 20.0
set clk_latency [mean_clock_arrival clk slow]
set axi_latency [mean_clock_arrival axi_clk slow]
set padding {}
set step 0.0
while {$clk_latency - $axi_latency > $step / 2 && [llength $padding] < 30} {
    set port_net [[[$block findBTerm axi_clk] getNet] getName]
    lappend padding [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $port_net \
                         -buffer_name axi_clk_balance -net_name axi_clk_balance]
    estimate_parasitics -placement
    set latency [mean_clock_arrival axi_clk slow]
    set step [expr {$latency - $axi_latency}]
    set axi_latency $latency
}
set_dont_touch $padding
puts [format "cts: axi_clk balanced with %d buffers, mean latency %.1f ps against %.1f ps of clk" \
          [llength $padding] $axi_latency $clk_latency]
if {abs($clk_latency - $axi_latency) > $balance_tolerance} {
    error [format "flow check: axi_clk at %.1f ps and clk at %.1f ps lie over %.0f ps apart" \
               $axi_latency $clk_latency $balance_tolerance]
}

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is repaired at both corners to the block's hold margin (see the
# floorplan document, section on clocks).
set hold_margin 18
repair_timing -setup -setup_margin 0
repair_hold $hold_margin
detailed_placement
check_placement
global_connect

check_macros
check_supplies
check_endpoints

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

set report [open $build_dir/4_cts_report.txt w]
report_clock_trees $report
report_slack $report
close $report
puts [read [open $build_dir/4_cts_report.txt]]
