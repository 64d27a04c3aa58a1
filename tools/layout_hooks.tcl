# ============================================================================
# layout_hooks.tcl  router commands that the flow scripts call by role
# ============================================================================

# Estimates from the extraction rules, so that they foretell extraction
proc estimate_from_rules {rules_file} {
    set_extraction_rules_file $rules_file
}

# Tracks in step with the rows and clear of the rails
proc align_tracks_to_rows {} {
    align_tracks
}
