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

# The clk flops are cut into 16 bands by height and each band runs west to
# east, from its scan_in on the west edge to its scan_out on the east edge.
# The last chain starts with the axi_clk flops of the west strip.
set total   [expr {[llength $core_flops] + [llength $axi_flops]}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
}
set last [expr {$chains - 1}]
if {[lindex $lengths $last] < [llength $axi_flops]} {
    error "scan stitch: [llength $axi_flops] axi_clk flops exceed one chain"
}

set by_height [lsort -integer -index 1 $core_flops]
set start 0
set members {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [lindex $lengths $chain]
    set order {}
    if {$chain == $last} {
        set count [expr {$count - [llength $axi_flops]}]
        set order [lmap entry [lsort -integer -index 1 $axi_flops] { lindex $entry 2 }]
    }
    set band [lrange $by_height $start [expr {$start + $count - 1}]]
    incr start $count
    lappend order {*}[lmap entry [lsort -integer -index 0 $band] { lindex $entry 2 }]
    lappend members $order
}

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
