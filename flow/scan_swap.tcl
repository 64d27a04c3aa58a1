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

global_connect
puts "scan swap: $swapped flops now SDFHx1"
