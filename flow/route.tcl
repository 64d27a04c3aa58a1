# ============================================================================
# route.tcl  global and detailed routing, fill and final views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
require_matches
read_sdc $sdc_file
load_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

global_route -guide_file $build_dir/5_route.guide -congestion_report_file $build_dir/5_route_congestion.rpt
estimate_parasitics -global_routing

# The routes leave a few endpoints a few ps short. A full setup repair
# resized some 24,800 cells for two endpoints 5 ps short (+0.5% of cell
# area, runs/area_recovery.rst), so the repair here changes a few cells at
# a time.
repair_timing -setup -setup_margin 0 -few_cells

# The scan_en tree is held by case analysis in both modes, and the timer
# then takes its slews as those of a constant. Sign-off judges them as
# switching nets, so they are repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]

# Hold is repaired at both corners to the same margin as behind the tree.
set hold_margin 18
repair_hold $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/5_route_drc.rpt
# Each threshold flavour has its own implant, so gaps are filled with the
# fill and decap cells of every flavour.
set fill_cells {}
foreach vt {R L SL} {
    foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${master}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement
check_supplies
check_endpoints

# The router's patches are lost at extraction, so the layout is written
# before it.
write_def $build_dir/5_route.def
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Extraction and report
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

set report [open $build_dir/6_final_report.txt w]
report_slack $report
unset_case_analysis [get_ports scan_en]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set_case_analysis 0 [get_ports scan_en]
puts $report "limits: [expr {[string trim $limits] eq "" ? "no slew or capacitance violation" : $limits}]"
report_clock_trees $report
with_output_to_variable area { report_design_area }
puts $report [string trim $area]
close $report
puts [read [open $build_dir/6_final_report.txt]]
