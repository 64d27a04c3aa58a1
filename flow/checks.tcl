# ============================================================================
# checks.tcl  stop conditions of the flow stages
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Object queries of the SDC stop the stage when they find nothing, unless
# they are given -quiet. OpenSTA alone only warns.
proc require_matches {} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::flow_checks_$query] ne ""} continue
        rename ::$query ::flow_checks_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_checks_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "flow check: QUERY $args matches nothing"
            }
            return $found
        }]
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro is placed and fixed inside the core, upright, on the
# manufacturing grid and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name stands [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} { error "flow check: [join $faults {; }]" }
    puts "flow check: [expr {[llength $boxes] / 2}] macros legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance is on its net, and each net is one
# connected grid.
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "flow check: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# ----------------------------------------------------------------------------
# Timing coverage
# ----------------------------------------------------------------------------

# No data pin or output goes untimed, and every register clock pin has a
# clock. Input ports that drive nothing, such as the reserved bits of the
# descriptor, have no path to time and are left out; the timer lists them
# once port delays count from a reference pin behind the tree.
proc check_endpoints {} {
    tee -variable found -quiet {
        check_setup -unconstrained_endpoints -no_clock -generated_clocks -no_output_delay -verbose
    }
    set unread {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
            lappend unread [$bterm getName]
        }
    }
    set faults {}
    foreach line [split $found \n] {
        set name [string trim $line]
        if {[string match "Warning:*" $name] || $name eq "" || $name in $unread} continue
        lappend faults $name
    }
    set faults [lsort -unique $faults]
    if {[llength $faults]} {
        puts $found
        error "flow check: [llength $faults] unconstrained endpoints or unclocked registers, such as [lrange $faults 0 4]"
    }
    puts "flow check: every endpoint constrained, [llength $unread] input ports read by nothing"
}
