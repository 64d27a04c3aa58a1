# ============================================================================
# clock_report.tcl  insertion delay and skew of clocks and port registers
# ============================================================================

set design       $::env(SPR_DESIGN)
set corner       $::env(SPR_CORNER)
set sdc_file     [expr {[info exists ::env(SPR_SDC)] ? $::env(SPR_SDC) : "constraints/func.sdc"}]
set work_dir     [expr {[info exists ::env(SPR_WORK)] ? $::env(SPR_WORK) : "build/scripts"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Layout and libraries of the corner
# ----------------------------------------------------------------------------

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x128.lef
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_def $design
}

set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}

# The SRAM views exist at the typical corner only.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, as in the flow after clock tree synthesis
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Routed wires are extracted, placed ones estimated
set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $platform_dir/setRC.tcl
if {$routed} {
    file mkdir $work_dir
    set spef_file $work_dir/[file rootname [file tail $design]]_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Latency of every register clock pin
# ----------------------------------------------------------------------------

# The latency of a pin is taken midway between its early and late arrival of
# the rising edge, so that the derates of the constraints cancel.
proc plain {name} { string map {\\ {}} $name }

set latency   [dict create]
set clock_of  [dict create]
set periods   [dict create]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    dict set periods $clock [get_property [get_clocks $clock] period]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set early  [sta::vertex_worst_arrival_path_rf $vertex rise min]
        set late   [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$early eq "NULL" || $late eq "NULL"} continue
        set name [plain [get_full_name [$pin instance]]]
        dict set latency  $name [expr {0.5e12 * ([$early arrival] + [$late arrival])}]
        dict set clock_of $name $clock
    }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

set interfaces {
    is       is_*
    org      org_*
    ref_req  ref_req_*
    ref_rsp  ref_rsp_*
    md       md_*
    pt_in    pt_in_*
    pt_out   pt_out_*
    s_axi    s_axi_*
    scan_in  scan_in*
    scan_out scan_out*
}

# The registers that an input reaches, or that reach an output, through
# logic alone. Clock gates and clock pins end the search, so that a gate
# enable does not claim every register behind the gate.
proc port_registers {bterm latency} {
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set found   {}
    set seen    [dict create]
    set queue   [list [$bterm getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [plain [$inst getName]]
            if {[dict exists $latency $name]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} { lappend found $name }
                continue
            }
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            foreach other [$inst getITerms] {
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

set groups [dict create]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    foreach {interface pattern} $interfaces {
        if {![string match $pattern $port]} continue
        foreach name [port_registers $bterm $latency] {
            dict set groups [list [dict get $clock_of $name] $interface] $name 1
        }
        break
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc summary {names latency} {
    set values [lmap name $names { dict get $latency $name }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

puts "clock report of [file tail $design] at the $corner corner ([expr {$routed ? "extracted" : "estimated"}] wires), ps"
puts [format "%-8s %-9s %9s %8s %8s %8s %8s %9s %8s" clock group count min mean max skew "off mean" limit]

set faults {}
set means  [dict create]
foreach clock [dict keys $periods] {
    set names [dict keys [dict filter $clock_of value $clock]]
    if {![llength $names]} continue
    lassign [summary $names $latency] count low mean high
    dict set means $clock $mean
    puts [format "%-8s %-9s %9d %8.1f %8.1f %8.1f %8.1f" $clock all $count $low $mean $high [expr {$high - $low}]]

    # A port register may sit within 5% of the period or 30 ps of the mean,
    # whichever is the wider.
    set limit [expr {max(0.05 * [dict get $periods $clock], 30.0)}]
    foreach interface [dict keys $interfaces] {
        if {![dict exists $groups [list $clock $interface]]} continue
        set members [dict keys [dict get $groups [list $clock $interface]]]
        lassign [summary $members $latency] port_count port_low port_mean port_high
        set offset [expr {max($port_high - $mean, $mean - $port_low)}]
        set flag   [expr {$offset > $limit ? "  over" : ""}]
        puts [format "%-8s %-9s %9d %8.1f %8.1f %8.1f %8.1f %9.1f %8.1f%s" $clock $interface $port_count \
                  $port_low $port_mean $port_high [expr {$port_high - $port_low}] $offset $limit $flag]
        if {$flag ne ""} {
            lappend faults [format "%s registers of %s lie %.1f ps from the mean of %s, over %.1f ps" \
                                $interface $clock $offset $clock $limit]
        }
    }
}

# The constraints allow the two clock ports 20 ps apart at the block, and
# the chip balances its clock ports to the mean insertion delays given here.
if {[dict exists $means clk] && [dict exists $means axi_clk]} {
    set apart [expr {[dict get $means axi_clk] - [dict get $means clk]}]
    puts [format "axi_clk mean %+.1f ps from the clk mean, limit 20.0 ps" $apart]
    if {abs($apart) > 20.0} {
        lappend faults [format "axi_clk lies %.1f ps from clk, over 20.0 ps" $apart]
    }
}

foreach fault $faults { puts "FAIL $corner: $fault" }
puts "clock report: [expr {[llength $faults] ? "[llength $faults] faults" : "clocks balanced and port registers near the mean"}] at the $corner corner"
exit [expr {[llength $faults] ? 1 : 0}]
