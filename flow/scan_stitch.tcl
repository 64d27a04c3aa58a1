# ============================================================================
# scan_stitch.tcl  16 scan chains stitched by placement
# ============================================================================

set block      [ord::get_db_block]
set db         [ord::get_db]
set chains     16
set chain_file $build_dir/scan_chains.txt

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# The port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set source ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set source $iterm }
        }
        if {$source eq "" || [$source getNet] eq "NULL"} { return "" }
        set net [$source getNet]
    }
    return ""
}

set core_flops {}
set axi_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    switch -- $port {
        clk     { lappend core_flops [list $x $y $inst] }
        axi_clk { lappend axi_flops  [list $x $y $inst] }
        default { error "scan stitch: [$inst getName] is clocked from '$port'" }
    }
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Flops behind one clock gate hang on one leaf of the clock tree, so a hop
# between two of them sees almost no skew. A hop between leaves needed a
# hold buffer about a third of the time (runs/area_recovery.rst), so each
# gate's flops are kept together: every flop carries the centroid of its
# gate's flops, and an ungated flop its own place. The clk flops are cut
# into 16 bands by that centroid's height, and each band runs west to east
# by the centroid's x, a gate's flops by their own x, from its scan_in on
# the west edge to its scan_out on the east edge. A gate that a band's edge
# cuts gives its flops to both bands. The last chain starts with the
# axi_clk flops of the west strip.
set total   [expr {[llength $core_flops] + [llength $axi_flops]}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
}
set last [expr {$chains - 1}]
if {[lindex $lengths $last] < [llength $axi_flops]} {
    error "scan stitch: [llength $axi_flops] axi_clk flops exceed one chain"
}

set scan_group_radius_um 25.0

# The clock gate before a flop, or the flop itself where none is
proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$inst getName]
}

proc by_leaf {flops} {
    set sums [dict create]
    foreach entry $flops {
        lassign $entry x y inst
        set leaf [leaf_of $inst]
        dict lappend sums $leaf $x $y
    }
    set centroid [dict create]
    dict for {leaf values} $sums {
        set sx 0
        set sy 0
        foreach {x y} $values {
            incr sx $x
            incr sy $y
        }
        set n [expr {[llength $values] / 2}]
        dict set centroid $leaf [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    # A flop far from the rest of its gate's flops goes on its own, so that
    # the chain does not run out to it and back.
    set radius [expr {$::scan_group_radius_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach entry $flops {
        lassign $entry x y inst
        set leaf [leaf_of $inst]
        lassign [dict get $centroid $leaf] cx cy
        if {abs($x - $cx) + abs($y - $cy) > $radius} {
            set leaf [$inst getName]
            set cx $x
            set cy $y
        }
        lappend keyed [list $cx $cy $leaf $x $y $inst]
    }
    return $keyed
}

# Within each run of one gate's flops, the chain goes on to the nearest
# flop of the gate that it has not visited yet, from where it stands.
proc walk_groups {sorted} {
    set walked {}
    set here ""
    set count [llength $sorted]
    for {set i 0} {$i < $count} {} {
        set leaf [lindex $sorted $i 2]
        set j $i
        while {$j < $count && [lindex $sorted $j 2] eq $leaf} { incr j }
        set group [lrange $sorted $i [expr {$j - 1}]]
        set i $j
        if {$here eq ""} { set here [lrange [lindex $group 0] 3 4] }
        while {[llength $group]} {
            set best 0
            set best_distance ""
            set k 0
            foreach entry $group {
                set distance [expr {abs([lindex $entry 3] - [lindex $here 0]) + abs([lindex $entry 4] - [lindex $here 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
                incr k
            }
            set entry [lindex $group $best]
            lappend walked $entry
            set here [lrange $entry 3 4]
            set group [lreplace $group $best $best]
        }
    }
    return $walked
}

# Height first, then west to east by the gate's centroid, the gate's name
# and the flop's own x (lsort is stable, so the last key sorts first)
set by_height [lsort -integer -index 1 [by_leaf $core_flops]]
set start 0
set members {}
set gated_hops 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [lindex $lengths $chain]
    set order {}
    if {$chain == $last} {
        set count [expr {$count - [llength $axi_flops]}]
        set axi_keyed [by_leaf $axi_flops]
        set sorted [lsort -integer -index 1 [lsort -dictionary -index 2 [lsort -integer -index 4 $axi_keyed]]]
        set order [lmap entry $sorted { lindex $entry 5 }]
    }
    set band [lrange $by_height $start [expr {$start + $count - 1}]]
    incr start $count
    set sorted [walk_groups [lsort -integer -index 0 [lsort -dictionary -index 2 [lsort -integer -index 3 $band]]]]
    set previous ""
    foreach entry $sorted {
        if {[lindex $entry 2] eq $previous} { incr gated_hops }
        set previous [lindex $entry 2]
    }
    lappend order {*}[lmap entry $sorted { lindex $entry 5 }]
    lappend members $order
}
puts "scan stitch: $gated_hops hops between flops of one clock leaf"

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# A scan output leaves the constant that the netlist gave it, and a tie
# cell left with no load goes with it.
proc free_output {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0} {
        foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $net
    }
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set report [open $chain_file w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $members $chain]
    set previous [port_net "scan_in\[$chain\]"]
    set previous_inst ""
    set lockups 0
    foreach inst $order {
        # A lockup latch on the launching clock where the chain leaves axi_clk
        if {$previous_inst ne "" && [clock_port [[$previous_inst findITerm CLK] getNet]] ne
            [clock_port [[$inst findITerm CLK] getNet]]} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set previous_inst $inst
    }
    free_output "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts $report [format "chain %2d  length %5d  lockups %d  first %s  last %s" $chain [llength $order] $lockups \
                      [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

global_connect
puts "scan stitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to\
      [tcl::mathfunc::max {*}$lengths], [llength $axi_flops] on axi_clk"
