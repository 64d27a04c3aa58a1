# ============================================================================
# route.tcl  global and detailed routing, fill and final views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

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
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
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

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
