# ============================================================================
# eco_leakage.tcl  threshold voltage swaps on the closed layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

set closed_dir $::env(SPR_CLOSED)
set shift_sdc  [file join [file dirname $sdc_file] shift.sdc]

read_db $closed_dir/6_final.odb
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------

# The functional mode takes the scenes slow and fast of the setup. Shift
# gets its own pair on the same libraries.
require_matches
set_mode func
read_sdc $sdc_file

set_mode shift
dict for {corner process} $corners {
    set libraries [lsort -unique [lmap library [concat [get_libs *_${process}_*] [get_libs fakeram_*]] {
        get_name $library
    }]]
    define_scene shift_$corner -mode shift -liberty $libraries
}
read_sdc $shift_sdc
set_mode func

# The closed layout's extraction stays valid, since only masters of equal
# footprint and pins change. The DEF written at the end is held to the
# closed one to show that no wire moved.
read_spef $closed_dir/6_final.spef

# ----------------------------------------------------------------------------
# Guards
# ----------------------------------------------------------------------------

# Setup guard 20 ps at SS. On the closed layout this session reads up to
# 11.4 ps more setup slack than sign-off at endpoints under 200 ps, so 20 ps
# here keeps about 9 ps at sign-off. Only one endpoint of the closed layout
# lies under 24 ps, so the guard costs no recovery elsewhere.
set setup_guard 20.0

# Hold guard 18 ps at both corners, the margin that the flow repairs hold
# to, and an endpoint under it keeps at least its closed slack. Slower
# masters only delay data, but smaller pin loads speed up drivers and clock
# nets, so hold is judged at every round as well.
set hold_guard 18.0

# Rounds of each step, by slack above the guard in ps
set margins {100 50 25 12 6 3 0}

# Delay that a revert gives back, as a share of the cell's delay after the
# swap. One step adds 22% (SLVT to LVT) or 30% (LVT to RVT) at SS, the
# median over the cells' Liberty tables.
set step_share 0.2

# ----------------------------------------------------------------------------
# Cells and flavours
# ----------------------------------------------------------------------------

proc flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { return $vt }
    return ""
}

proc recast {master vt} {
    regsub {_(R|L|SL)$} $master _$vt
}

# Two masters are alike when outline, site and every pin shape agree, so a
# swap needs no move and no wire.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}

proc alike {from to} {
    set key "$from $to"
    if {[info exists ::alike($key)]} { return $::alike($key) }
    set db [ord::get_db]
    set first  [$db findMaster $from]
    set second [$db findMaster $to]
    set same [expr {$second ne "NULL"
                    && [$first getWidth] == [$second getWidth] && [$first getHeight] == [$second getHeight]
                    && [[$first getSite] getName] eq [[$second getSite] getName]
                    && [pin_shapes $first] eq [pin_shapes $second]}]
    if {$same && ![regexp {^(FILLER|DECAP)} $from]} {
        set same [expr {[llength [get_lib_cells -quiet */$to]] == [dict size $::corners]}]
    }
    set ::alike($key) $same
    if {!$same} { puts "eco: $from and $to are not alike, $from is kept" }
    return $same
}

# Clock tree cells, latches, macros, fill, taps and cells held by the flow
# keep their masters. A cell is on the clock tree if any output is.
set kept 0
set candidates {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[flavour $master] ni {L SL} || [regexp {^(FILLER|DECAP|TAPCELL|DLL|DHL)} $master]} continue
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[lsearch [lmap pin $outputs { sta::is_clock $pin }] 1] >= 0 || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        incr kept
        continue
    }
    dict set candidates $inst [get_pins -of_objects $inst]
}
puts "eco: [dict size $candidates] LVT and SLVT cells may swap, $kept clock tree or held cells keep theirs"

# ----------------------------------------------------------------------------
# Slack floors
# ----------------------------------------------------------------------------

# An endpoint may fall to its guard, or stay where the closed layout had it
# if that is lower. Endpoints are judged by their worst scene.
proc endpoint_slacks {side limit} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 \
                     -endpoint_path_count 1] {
        set pin   [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
    }
    return $slacks
}

set floors [dict create max [endpoint_slacks max $setup_guard] min [endpoint_slacks min $hold_guard]]
set guards [dict create max $setup_guard min $hold_guard]
puts "eco: closed layout has [dict size [dict get $floors max]] setup and\
      [dict size [dict get $floors min]] hold endpoints under the guards"

# Path ends more than 10 fs below their floor. Swaps next to a path can
# move its slack by a few fs through pin loads and slews that no revert
# near the path gives back.
proc violations {side} {
    set guard [dict get $::guards $side]
    set found {}
    foreach end [find_timing_paths -path_delay $side -slack_max $guard -group_path_count 1000000 \
                     -endpoint_path_count 1 -sort_by_slack] {
        set pin   [get_full_name [get_property $end endpoint]]
        set floor [expr {[dict exists $::floors $side $pin] ? [dict get $::floors $side $pin] : $guard}]
        set slack [get_property $end slack]
        if {$slack < $floor - 0.01} { lappend found [list $end [expr {$floor - $slack}]] }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Reverts
# ----------------------------------------------------------------------------

proc instance_of {pin} {
    if {[$pin is_top_level_port]} { return "" }
    get_cells -of_objects $pin
}

# Cells of this round within a few nets of a path: side loads, drivers of
# side inputs, whose slews carry on along the path, and the flops on the
# clock nets of its ends. Wide nets such as the clock trunks and the
# supplies are passed by. The cells that drive a hold path stay swapped,
# since their delay only helps.
proc near_path {end depth} {
    set found  {}
    set drives {}
    foreach point [get_property $end points] {
        set pin  [get_property $point pin]
        set inst [instance_of $pin]
        if {$inst eq ""} continue
        dict set found $inst 1
        if {[get_property $pin direction] eq "output" && [$end min_max] eq "min"} { dict set drives $inst 1 }
    }
    set front [dict keys $found]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach inst $front {
            foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $inst]] {
                set pins [get_pins -quiet -of_objects $net]
                if {[llength $pins] > 64} continue
                foreach pin $pins {
                    set other [instance_of $pin]
                    if {$other eq "" || [dict exists $found $other]} continue
                    dict set found $other 1
                    lappend next $other
                }
            }
        }
        set front $next
    }
    lmap inst [dict keys $found] {
        if {![dict exists $::round $inst] || [dict exists $drives $inst]} continue
        set inst
    }
}

# Cells of this round on a setup path, the capturing flop first and then
# by largest delay, enough to give back the missing slack
proc on_path {end deficit} {
    set delays {}
    set previous ""
    foreach point [get_property $end points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set inst [instance_of $pin]
            if {$inst ne "" && [dict exists $::round $inst]} { lappend delays [list $inst [expr {$arrival - $previous}]] }
        }
        set previous $arrival
    }
    set capture [instance_of [get_property $end endpoint]]
    if {$capture ne "" && [dict exists $::round $capture]} { return [list $capture] }
    set chosen {}
    set regained 0.0
    foreach entry [lsort -real -decreasing -index 1 $delays] {
        if {$regained >= $deficit} break
        lappend chosen [lindex $entry 0]
        set regained [expr {$regained + $::step_share * [lindex $entry 1]}]
    }
    return $chosen
}

proc revert {insts} {
    foreach inst $insts {
        if {![dict exists $::round $inst]} continue
        replace_cell $inst [dict get $::round $inst]
        dict unset ::round $inst
        dict set ::held $inst 1
        incr ::reverted
    }
}

# Reverts cells of this round until every endpoint is above its floor. An
# endpoint that stays under it has ever more of the cells around its path
# reverted.
proc settle {} {
    set tries {}
    for {set pass 1} {$pass <= 30} {incr pass} {
        set setup [violations max]
        set hold  [violations min]
        if {![llength $setup] && ![llength $hold]} { return 1 }
        set chosen {}
        foreach entry [concat $setup $hold] {
            lassign $entry end deficit
            set pin [get_full_name [get_property $end endpoint]]
            set cells {}
            if {[$end min_max] eq "max" && ![dict exists $tries $pin]} { set cells [on_path $end $deficit] }
            if {![llength $cells]} {
                dict incr tries $pin
                set cells [near_path $end [dict get $tries $pin]]
            }
            lappend chosen {*}$cells
        }
        if {![llength $chosen]} break
        revert [lsort -unique $chosen]
    }
    foreach entry [concat $setup $hold] {
        lassign $entry end deficit
        puts [format "eco: %s %.2f ps under its floor" [get_full_name [get_property $end endpoint]] $deficit]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# SLVT first: a SLVT cell leaks about ten times an LVT one, and an LVT one
# about ten times an RVT one.
set original {}
foreach {from to} {SL L L R} {
    set held {}
    foreach margin $margins {
        set threshold [expr {$setup_guard + $margin}]
        set round {}
        set reverted 0
        dict for {inst pins} $candidates {
            set master [get_property $inst ref_name]
            if {[flavour $master] ne $from || [dict exists $held $inst]} continue
            if {![alike $master [recast $master $to]]} continue
            set slack Inf
            foreach pin $pins {
                set value [get_property $pin slack_max]
                if {$value ne "INF" && $value < $slack} { set slack $value }
            }
            if {$slack >= $threshold} { dict set round $inst $master }
        }
        dict for {inst master} $round {
            replace_cell $inst [recast $master $to]
        }
        set proposed [dict size $round]
        if {![settle]} { error "flow check: the round of $from to $to at $margin ps does not settle" }
        dict for {inst master} $round {
            if {![dict exists $original $inst]} { dict set original $inst $master }
        }
        puts [format "eco: %-2s to %-2s above %5.1f ps: %6d proposed, %6d kept, %5d reverted, setup %6.1f ps, hold %5.1f ps" \
                  $from $to $threshold $proposed [dict size $round] $reverted \
                  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# Weaker drivers slow the edges. The scan_en tree is checked as a switching
# net, as sign-off does, and every driver of a failing net goes back to its
# closed master.
proc limit_faults {} {
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set_case_analysis 0 [get_ports scan_en]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} { lappend pins $name }
    }
    lsort -unique $pins
}

set restored 0
for {set pass 1} {$pass <= 5} {incr pass} {
    set faults [limit_faults]
    if {![llength $faults]} break
    foreach name $faults {
        foreach net [get_nets -quiet -of_objects [get_pins -quiet $name]] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set inst [instance_of $driver]
                if {$inst ne "" && [dict exists $original $inst]} {
                    replace_cell $inst [dict get $original $inst]
                    dict unset original $inst
                    incr restored
                }
            }
        }
    }
}
if {[llength [limit_faults]]} { error "flow check: slew or capacitance limits fail on [lrange [limit_faults] 0 4]" }
puts "eco: $restored cells restored for slew or capacitance"

# ----------------------------------------------------------------------------
# Final timing check
# ----------------------------------------------------------------------------

foreach side {max min} {
    set faults [violations $side]
    if {[llength $faults]} {
        error "flow check: [llength $faults] endpoints under their [expr {$side eq "max" ? "setup" : "hold"}] floor,\
               such as [get_full_name [get_property [lindex $faults 0 0] endpoint]]"
    }
}
puts "eco: every endpoint at or above its floor, [dict size $original] cells swapped"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The flow's fill takes the flavour of the cell to the left of its gap, so
# the implants run on unbroken. Fill behind a swapped cell changes master
# in place, which keeps its name and site.
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set refilled 0
set broken   0
foreach {y cells} $rows {
    set left_vt ""
    set left_edge ""
    foreach entry [lsort -integer -index 0 $cells] {
        lassign $entry x0 x1 inst
        set master [[$inst getMaster] getName]
        if {![regexp {^(FILLER|DECAP)} $master]} {
            set left_vt [flavour $master]
        } elseif {$x0 == $left_edge && $left_vt ne "" && [flavour $master] ne $left_vt} {
            set target [recast $master $left_vt]
            if {![alike $master $target]} { incr broken; continue }
            $inst swapMaster [[ord::get_db] findMaster $target]
            incr refilled
        } elseif {$x0 != $left_edge} {
            set left_vt ""
        }
        set left_edge $x1
    }
}
if {$broken} { error "flow check: $broken fill cells have no alike master of their neighbour's flavour" }
puts "eco: $refilled fill cells take their neighbour's flavour"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

set swaps [open $build_dir/6_final_swaps.txt w]
dict for {inst master} $original {
    puts $swaps "[get_full_name $inst] $master [get_property $inst ref_name]"
}
close $swaps

# The DEF must equal the closed one but for the flavour of masters: the same
# cells on the same sites, and the same pins, nets and wires, so the closed
# extraction holds.
proc same_but_flavour {closed eco} {
    set first  [open $closed]
    set second [open $eco]
    set differ 0
    while {[gets $first line] >= 0} {
        if {[gets $second other] < 0} { incr differ; break }
        if {$line eq $other} continue
        regsub -all {_ASAP7_75t_(R|L|SL)\M} $line  _ASAP7_75t line
        regsub -all {_ASAP7_75t_(R|L|SL)\M} $other _ASAP7_75t other
        if {$line ne $other} { incr differ }
    }
    if {[gets $second other] >= 0} { incr differ }
    close $first
    close $second
    return $differ
}
set differ [same_but_flavour $closed_dir/6_final.def $build_dir/6_final.def]
if {$differ} { error "flow check: $differ lines of the DEF differ from the closed layout's in more than a flavour" }
puts "eco: the DEF equals the closed layout's but for the flavours"

load_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The functional mode as the closed layout's report has it, then shift
set report [open $build_dir/6_final_report.txt w]
report_slack $report
foreach {side scenes} {max shift_slow min {shift_slow shift_fast}} {
    foreach scene $scenes {
        foreach clock {clk axi_clk} {
            set worst [find_timing_paths -scenes $scene -path_delay $side -path_group $clock -sort_by_slack \
                           -group_path_count 1]
            if {![llength $worst]} continue
            puts $report [format "%-5s %-10s %-8s WNS %8.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] \
                              $scene $clock [get_property [lindex $worst 0] slack]]
        }
    }
}
puts $report "limits: no slew or capacitance violation"
report_clock_trees $report

set moves {}
dict for {inst master} $original {
    dict incr moves "[flavour $master] to [flavour [get_property $inst ref_name]]"
}
puts $report "eco: setup guard $setup_guard ps, hold guard $hold_guard ps"
dict for {move count} $moves { puts $report [format "eco: %-8s %6d cells" $move $count] }
puts $report "eco: $refilled fill cells refilled"
close $report
puts [read [open $build_dir/6_final_report.txt]]
