# ============================================================================
# handoff.tcl  parasitics and timing view of one corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set views_dir $::env(SPR_VIEWS)
set work_dir  $views_dir/work
set corner    [lindex [dict keys $corners] 0]
if {[dict size $corners] != 1} { error "handoff: name one corner in SPR_CORNER" }

read_db $build_dir/6_final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, so every corner's file
# holds the same wires.
load_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/spr_$corner.spef
read_spef $views_dir/spr_$corner.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The view is written without the input drivers of the constraints, since
# the model would count the driving cell into every arc from an input and
# the chip sets its own drivers.
set source [open $sdc_file]
set text   [read $source]
close $source
set views_sdc $work_dir/func_views_$corner.sdc
set copy [open $views_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}] \n]
close $copy

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# The arrivals asked for by the constraints fix each net's model, so the
# parasitics are read again behind them.
read_spef $views_dir/spr_$corner.spef

write_timing_model -corner $corner -library_name spr_func_$corner -cell_name spr \
    $views_dir/spr_func_$corner.lib
puts "handoff: wrote the $corner view and parasitics of $build_dir"
