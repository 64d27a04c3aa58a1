# ============================================================================
# place.tcl  placement, scan stitch and timing repair of spr
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $build_dir/2_floorplan.odb
require_matches
read_sdc $sdc_file
load_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set regions [dict create]
set region_file [open $build_dir/regions.txt]
foreach line [split [read $region_file] \n] {
    if {[llength $line] == 5} { dict set regions [lindex $line 0] [lrange $line 1 end] }
}
close $region_file

# ----------------------------------------------------------------------------
# Pass-through stages
# ----------------------------------------------------------------------------

# The registers behind pt_in_data and ahead of pt_out_data, through any
# buffer or inverter, by port
proc stage_registers {pattern direction} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set nets [list [$bterm getNet]]
        for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {$direction eq "in" && ![$iterm isInputSignal]} continue
                    if {$direction eq "out" && ![$iterm isOutputSignal]} continue
                    if {[string match SDFH* $master]} {
                        lappend found $inst
                    } elseif {[regexp {^(BUF|INV)} $master]} {
                        foreach other [$inst getITerms] {
                            set wanted [expr {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]}]
                            if {$wanted && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $found]
}

# Each stage keeps to the pin group of its edge, so that the bus crosses the
# north band on M4 to M6 and leaves the bank row its M6 tracks. The placer
# keeps every other cell out of a region, so each region is sized for its
# stage alone, about 40% full, and is removed once global placement is done.
proc stage_region {name pattern side insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin_y {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pin_y [$box yMin] [$box yMax] }
        }
    }
    set y0 [tcl::mathfunc::min {*}$pin_y]
    set y1 [tcl::mathfunc::max {*}$pin_y]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set site  [[lindex [$block getRows] 0] getSite]
    set pitch [$site getWidth]
    set width [expr {int(ceil($area / 0.4 / ($y1 - $y0) / $pitch)) * $pitch}]
    set core  [$block getCoreArea]
    if {$side eq "west"} {
        set x0 [$core xMin]
        set x1 [expr {$x0 + $width}]
    } else {
        set x1 [$core xMax]
        set x0 [expr {$x1 - $width}]
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach inst $insts { $region addInst $inst }
    puts [format "place: %s region of %.2f x %.2f um for %d registers" $name \
              [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [llength $insts]]
}

set stage_in  [stage_registers pt_in_data* in]
set stage_out [stage_registers pt_out_data* out]
stage_region passthru_in  pt_in_data*  west $stage_in
stage_region passthru_out pt_out_data* east $stage_out
puts "place: pass-through stages of [llength $stage_in] and [llength $stage_out] registers"

set crossing {}
foreach inst $stage_in {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend crossing [[$iterm getNet] getName] }
    }
}
if {[llength $crossing]} { set_net_routing -layers M4-M6 [get_nets $crossing] }

# ----------------------------------------------------------------------------
# Global placement and scan stitch
# ----------------------------------------------------------------------------

set density 0.55

global_placement -timing_driven -density $density -skip_io
place_pins -hor_layers {M4 M6} -ver_layers {M5}
global_placement -timing_driven -density $density

source [file join [file dirname [info script]] scan_stitch.tcl]

# Every switching port gets a buffer of its own.
buffer_ports -inputs -outputs
place_pins -hor_layers {M4 M6} -ver_layers {M5}
global_placement -timing_driven -density $density -incremental

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Repair buffers would otherwise join the region of the cell that they
# drive, and the long crossing nets would get all their buffers at the edge.
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

estimate_parasitics -placement

# scan_en is held by case analysis in both modes and gets its tree here.
repair_design -case_ports
detailed_placement
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement
global_connect

check_macros
check_supplies
check_endpoints

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

source [file join [file dirname [info script]] report_place.tcl]
