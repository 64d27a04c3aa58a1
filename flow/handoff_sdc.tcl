# ============================================================================
# handoff_sdc.tcl  constraints of one mode, standing alone
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set views_dir $::env(SPR_VIEWS)
set mode      [file rootname [file tail $sdc_file]]

read_db $build_dir/6_final.odb
load_parasitics
read_spef $build_dir/6_final.spef

# The mode's constraints take their port budgets from the clock arrivals
# of the routed block. The timer writes them out resolved, with the
# reference register of each port delay and the clocks propagated.
set ::clock_tree_built 1
read_sdc $sdc_file
set written $views_dir/work/${mode}_written.sdc
write_sdc -digits 4 $written

# The timer names the slow library in each driving cell, which a session
# at another corner would not find. The mode's own constraints name the
# cell alone, and so does the copy.
set source [open $written]
set text   [read $source]
close $source
set copy [open $views_dir/$mode.sdc w]
puts $copy "# $mode mode constraints of spr, standing alone, from $build_dir"
puts -nonewline $copy [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $copy
puts "handoff: wrote the $mode constraints of $build_dir"
