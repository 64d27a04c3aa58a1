# ============================================================================
# reports.tcl  slack and clock tree figures of a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Slack by clock and corner
# ----------------------------------------------------------------------------

# Setup at the slow corner, hold at every corner, as WNS and TNS in ps
proc report_slack {channel} {
    foreach {side corners} [list max slow min [dict keys $::corners]] {
        foreach corner $corners {
            foreach clock {clk axi_clk} {
                set worst [find_timing_paths -scenes $corner -path_group $clock -path_delay $side \
                               -sort_by_slack -group_path_count 1]
                if {![llength $worst]} continue
                set tns 0.0
                foreach path [find_timing_paths -scenes $corner -path_group $clock -path_delay $side \
                                  -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                    set tns [expr {$tns + [$path slack]}]
                }
                puts $channel [format "%-5s %-4s %-8s WNS %8.1f ps  TNS %10.1f ps" \
                                   [expr {$side eq "max" ? "setup" : "hold"}] $corner $clock \
                                   [sta::time_sta_ui [[lindex $worst 0] slack]] [sta::time_sta_ui $tns]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Clock tree structure
# ----------------------------------------------------------------------------

# Register clock pins below a clock port, each with the cells between the
# port and the pin and whether a clock gate is among them
proc clock_sinks {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set front [list [list $net 0 0]]
    set sinks {}
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net depth gated
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$iterm isClocked] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
                    lappend sinks [list $iterm $depth $gated]
                } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] [expr {$depth + 1}] \
                                              [expr {$gated || [string match ICG* $master]}]]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Clock tree figures
# ----------------------------------------------------------------------------

# Latency of every rising-edge register and SRAM clock pin of a clock, taken
# midway between early and late arrival so that the derates cancel, as the
# port budgets take it. Clock gates are left out.
proc clock_latencies {clock corner} {
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macro_pins [get_full_name [get_pins [$inst getName]/clk]] }
    }
    set registers {}
    set macros {}
    foreach pin [concat [all_registers -rise_clock $clock -edge_triggered -clock_pins] [get_pins $macro_pins]] {
        set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} continue
        set latency [expr {($early + $late) / 2}]
        if {[get_full_name $pin] in $macro_pins} { lappend macros $latency } else { lappend registers $latency }
    }
    return [list $registers $macros]
}

# Depth in cells, and the mean, least and largest latency at every corner
proc report_clock_trees {channel} {
    foreach clock {clk axi_clk} {
        set depths [lmap sink [clock_sinks $clock] { lindex $sink 1 }]
        puts $channel [format "tree  %-8s sinks %6d  depth %d to %d cells" $clock [llength $depths] \
                           [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    }
    foreach corner [dict keys $::corners] {
        foreach clock {clk axi_clk} {
            lassign [clock_latencies $clock $corner] registers macros
            set least [tcl::mathfunc::min {*}$registers]
            set most  [tcl::mathfunc::max {*}$registers]
            set line [format "latency %-4s %-8s mean %6.1f ps  registers %6.1f to %6.1f ps  skew %5.1f ps" \
                          $corner $clock [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
                          $least $most [expr {$most - $least}]]
            if {[llength $macros]} {
                append line [format "  SRAMs %6.1f to %6.1f ps" [tcl::mathfunc::min {*}$macros] \
                                 [tcl::mathfunc::max {*}$macros]]
            }
            puts $channel $line
        }
    }
}
