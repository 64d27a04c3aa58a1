# ============================================================================
# cts.tcl  clock trees and repair behind them
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $build_dir/3_place.odb
require_matches
read_sdc $sdc_file
load_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Clock wires are priced on M5, where they will run, not by the platform's
# clock estimate of 51 ohm/um.
set_wire_rc -clock -layer M5

# Both trees take the same LVT buffers, so that clk and axi_clk track over
# corners. The skew bound keeps the builder from trading skew for slack.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_connect

check_macros
check_supplies
check_endpoints

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

with_output_to_variable skew { report_clock_skew }
set report [open $build_dir/4_cts_report.txt w]
puts $report $skew
foreach clock {clk axi_clk} {
    foreach side {max min} {
        set paths [find_timing_paths -path_group $clock -path_delay $side -sort_by_slack -group_path_count 1]
        if {[llength $paths]} {
            puts $report [format "%-5s %-8s WNS %8.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $clock \
                              [sta::time_sta_ui [[lindex $paths 0] slack]]]
        }
    }
}
close $report
