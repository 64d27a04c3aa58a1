# ============================================================================
# handoff_lef.tcl  abstract of the routed block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/6_final.odb

# Every layer in use is blocked over the whole die, M8 and M9 included,
# since the supply mesh covers both.
write_abstract_lef -bloat_occupied_layers $::env(SPR_VIEWS)/spr.lef
puts "handoff: wrote the abstract of $build_dir"
