# ============================================================================
# check_views.tcl  hand-off views against the routed block
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set liberty_views [expr {[info exists ::env(SPR_LIBERTY)] ? $::env(SPR_LIBERTY) : ""}]
set lef_view      [expr {[info exists ::env(SPR_LEF)] ? $::env(SPR_LEF) : ""}]
set work_dir      $::env(SPR_WORK)
set mode          [file rootname [file tail $sdc_file]]

# Nominal conditions of the kit's libraries at each corner, in V and C
set conditions {slow {0.63 100} typ {0.7 25} fast {0.77 0}}

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Names of the first list that the second lacks, sorted
proc missing {names others} {
    set known [dict create]
    foreach name $others { dict set known $name 1 }
    set absent {}
    foreach name [lsort -dictionary $names] {
        if {![dict exists $known $name]} { lappend absent $name }
    }
    return $absent
}

read_db $build_dir/6_final.odb

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDefUnits]

set ports   {}
set signals {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] \
                                         [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signals [$bterm getName]
    }
}

# The timer's own sum of the cells' Liberty areas, macros included
set cell_area 0.0
foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && $cell ne ""} {
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The constraints must read in a session that has sourced nothing else,
# and the timer must write them again as it wrote the mode's own
# constraints in the routed block.
foreach line [split [read_text $sdc_file] \n] {
    if {[regexp {^\s*source\M} $line]} {
        fault "$mode.sdc sources another file: $line"
    }
}
read_sdc $sdc_file
write_sdc -digits 4 $work_dir/${mode}_read_back.sdc

# Comments aside, and with the driving cells' libraries left out, since
# the mode's own constraints name none
proc constraint_lines {path} {
    set lines {}
    foreach line [split [read_text $path] \n] {
        if {$line ne "" && ![string match #* $line]} {
            lappend lines [regsub {^(set_driving_cell) -library \S+} $line {\1}]
        }
    }
    return $lines
}
set before [constraint_lines $::env(SPR_REFERENCE)]
set after  [constraint_lines $work_dir/${mode}_read_back.sdc]
foreach {change from to} [list lacks $before $after adds $after $before] {
    set lines [missing $from $to]
    foreach line [lrange $lines 0 4] { fault "$mode.sdc read back $change: $line" }
    if {[llength $lines] > 5} { fault "$mode.sdc read back $change [expr {[llength $lines] - 5}] more lines" }
}

set inputs  [llength [lsearch -all -regexp $after {^set_input_delay }]]
set outputs [llength [lsearch -all -regexp $after {^set_output_delay }]]
set delays  [lsearch -all -inline -regexp $after {^set_(in|out)put_delay }]
set loose   [llength [lsearch -all -not -regexp $delays {-reference_pin }]]
if {$loose} {
    fault "$mode.sdc: $loose port delays count from the clock's source, not from the routed tree"
}
set clock_ports [lsort [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
puts [format "check: %-18s %d clocks on %s, %d input and %d output delays, %d lines read back" \
          $mode.sdc [llength [all_clocks]] [join $clock_ports {, }] $inputs $outputs [llength $after]]

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

set directions {INPUT input OUTPUT output INOUT inout}
foreach path $liberty_views {
    set name [file tail $path]
    if {![file exists $path]} {
        fault "$name is missing"
        continue
    }
    set text [read_text $path]
    set head [string range $text 0 4000]
    if {![regexp {library \((\w+)\)} $head -> library] || ![regexp {_([a-z]+)$} $library -> corner]
        || ![dict exists $conditions $corner]} {
        fault "$name: no library of a known corner"
        continue
    }
    read_liberty -corner [lindex [dict keys $corners] 0] $path

    set voltage     unknown
    set temperature unknown
    regexp {nom_voltage : ([0-9.]+);} $head -> voltage
    regexp {nom_temperature : (-?[0-9.]+);} $head -> temperature
    lassign [dict get $conditions $corner] want_voltage want_temperature
    if {![string is double $voltage] || ![string is double $temperature]
        || $voltage != $want_voltage || $temperature != $want_temperature} {
        fault "$name: written at $voltage V $temperature C, not at the $corner corner's $want_voltage V $want_temperature C"
    }

    set cell [get_lib_cells -quiet $library/spr]
    if {![llength $cell]} {
        fault "$name: no cell spr"
        continue
    }
    set pins {}
    set clocks {}
    foreach pin [get_lib_pins $library/spr/*] {
        set pin_name [get_name $pin]
        dict set pins $pin_name [get_property $pin direction]
        if {[get_property $pin is_clock]} { lappend clocks $pin_name }
    }
    foreach port [missing $signals [dict keys $pins]] { fault "$name: block pin $port is missing" }
    foreach pin [missing [dict keys $pins] $signals] { fault "$name: pin $pin is not on the block" }
    foreach port $signals {
        if {![dict exists $pins $port]} continue
        set want [dict get $directions [lindex [dict get $ports $port] 0]]
        if {[dict get $pins $port] ne $want} {
            fault "$name: pin $port is [dict get $pins $port], the block's is $want"
        }
    }
    if {[lsort $clocks] ne $clock_ports} {
        fault "$name: clock pins [join [lsort $clocks] {, }], the $mode constraints clock [join $clock_ports {, }]"
    }
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        if {![regexp "pg_pin\\(\"$supply\"\\) \{\\s*pg_type : $type;" $text]} {
            fault "$name: no $type pin $supply"
        }
    }
    set area [get_property $cell area]
    if {abs($area - $cell_area) > 0.01} {
        fault [format "%s: area %.3f um2, the block's cells have %.3f" $name $area $cell_area]
    }
    puts [format "check: %-18s %d pins, clocks %s, area %.3f um2, %s V %s C" \
              $name [dict size $pins] [join [lsort $clocks] {, }] $area $voltage $temperature]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$lef_view ne ""} {
    set name [file tail $lef_view]
    if {![file exists $lef_view]} {
        fault "$name is missing"
    } else {
        read_lef $lef_view
        set master [[ord::get_db] findMaster spr]
        if {$master eq "NULL"} {
            fault "$name: no macro spr"
        } else {
            set width  [$master getWidth]
            set height [$master getHeight]
            if {[$master getType] ne "BLOCK"} { fault "$name: class [$master getType], not BLOCK" }
            if {$width != [$die dx] || $height != [$die dy]} {
                fault "$name: size $width x $height, the die is [$die dx] x [$die dy] (database units)"
            }
            set pins {}
            foreach mterm [$master getMTerms] {
                set box [$mterm getBBox]
                dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] \
                                                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
            foreach port [missing [dict keys $ports] [dict keys $pins]] { fault "$name: block pin $port is missing" }
            foreach pin [missing [dict keys $pins] [dict keys $ports]] { fault "$name: pin $pin is not on the block" }
            dict for {port facts} $ports {
                if {![dict exists $pins $port]} continue
                lassign $facts io type box
                lassign [dict get $pins $port] view_io view_type view_box
                if {$view_io ne $io} { fault "$name: pin $port is $view_io, the block's is $io" }
                if {($type in {POWER GROUND} || $view_type in {POWER GROUND}) && $type ne $view_type} {
                    fault "$name: pin $port is used as $view_type, the block's as $type"
                }
                if {$type ni {POWER GROUND} && $view_box ne $box} {
                    fault "$name: pin $port lies at $view_box, the block's at $box"
                }
            }
            puts [format "check: %-18s %d pins, %.3f x %.3f um" \
                      $name [dict size $pins] [expr {double($width) / $units}] [expr {double($height) / $units}]]
        }
    }
}

puts "check views: [expr {[llength $faults] ? "failed, [llength $faults] faults" : "passed"}] in $mode mode"
exit [expr {[llength $faults] ? 1 : 0}]
