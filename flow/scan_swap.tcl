# ============================================================================
# scan_swap.tcl  DFFHQNx1 to SDFHx1 swap with scan enable
# ============================================================================

# scan_replace crashes on this kit, so every DFFHQNx1 is rebuilt as the
# SDFHx1 of its Vt under the same name. The reset synchronizer flops
# (DFFASRHQNx1) have no scan twin and stay as they are. Scan inputs are
# wired by the stitch after global placement.

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0

foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} continue
    set name  [$inst getName]
    set pins  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    dict for {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

# Synthesis ties the test enable of the clock gates that it infers low, so
# in shift their flops would keep the clock off wherever the functional
# enable is 0. Every gate's test enable joins scan_en, and the tie cells
# left without a load go.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq $scan_en} continue
    $test_enable disconnect
    $test_enable connect $scan_en
    incr gates
}

set ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr ties
    }
}

global_connect
puts "scan swap: $swapped flops now SDFHx1, $gates clock gates on scan_en, $ties tie cells removed"
