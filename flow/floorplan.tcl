# ============================================================================
# floorplan.tcl  core outline, macro row, pins, taps and grid of spr
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_verilog $::env(SPR_NETLIST)
link_design spr
require_matches
read_sdc $sdc_file
load_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas from the netlist
# ----------------------------------------------------------------------------

# Every DFFHQNx1 becomes an SDFHx1 after the floorplan.
set scan_growth [expr {0.3645 - 0.2916}]

set cell_area   0.0
set macro_area  0.0
set engine_area [dict create]
set flop_count  0
set macros      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[string match DFFHQNx1_* [$master getName]]} {
        set area [expr {$area + $scan_growth}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(\d+)\\?\]?\.u_engine\.} [$inst getName] -> engine]} {
        if {![dict exists $engine_area $engine]} { dict set engine_area $engine 0.0 }
        dict set engine_area $engine [expr {[dict get $engine_area $engine] + $area}]
    }
}

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------

# 1.6:1 at 53% starting utilization, counting cells after the scan swap,
# taps, endcaps and macros. Taps follow the outline, so the size is iterated.
set aspect      1.6
set utilization 0.53
set row_height  0.27
set site_width  0.054
set tap_width   0.108
set tap_pitch   25.0

set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
    set core_height [expr {sqrt($core_area / $aspect)}]
    set core_width  [expr {$aspect * $core_height}]
    set tap_count   [expr {($core_height / $row_height) * ($core_width / $tap_pitch + 2)}]
    set tap_area    [expr {$tap_count * $tap_width * $row_height}]
    set core_area   [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
}
set rows  [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set sites [expr {int(ceil($aspect * $rows * $row_height / $site_width))}]

set core_margin 1.08
initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks_to_rows

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

puts [format "floorplan: cells %.0f um2 (%d flops swapped), macros %.0f um2, taps %.0f um2" \
          $cell_area $flop_count $macro_area $tap_area]
puts [format "floorplan: core %.2f x %.2f um, %d rows of %d sites" $core_width $core_height $rows $sites]

# ----------------------------------------------------------------------------
# Columns across the core, west to east
# ----------------------------------------------------------------------------

# Strip | O0 | engines 0, 1 | B0 B1 | channel | B2 B3 | engines 2, 3 | O1 | strip
set macro_width    16.72
set channel_width  18.0
set column_density 0.50
set least_strip    15.0

set pair_area 0.0
foreach pair {{0 1} {2 3}} {
    set area 0.0
    foreach engine $pair {
        if {[dict exists $engine_area $engine]} { set area [expr {$area + [dict get $engine_area $engine]}] }
    }
    set pair_area [expr {max($pair_area, $area)}]
}
set column_width [expr {$pair_area / ($core_height * $column_density)}]
set strip_width  [expr {($core_width - 6 * $macro_width - $channel_width - 2 * $column_width) / 2}]
if {$strip_width < $least_strip} {
    set strip_width  $least_strip
    set column_width [expr {($core_width - 6 * $macro_width - $channel_width - 2 * $strip_width) / 2}]
    puts [format "floorplan: engine columns narrowed to %.2f um, %.0f%% dense" $column_width \
              [expr {100 * $pair_area / ($core_height * $column_width)}]]
}
set column_width [expr {round($column_width / $site_width) * $site_width}]
set strip_width  [expr {round($strip_width / $site_width) * $site_width}]

set x_o0      [expr {$core_x0 + $strip_width}]
set x_west    [expr {$x_o0 + $macro_width}]
set x_b0      [expr {$x_west + $column_width}]
set x_channel [expr {$x_b0 + 2 * $macro_width}]
set x_b2      [expr {$x_channel + $channel_width}]
set x_east    [expr {$x_b2 + 2 * $macro_width}]
set x_o1      [expr {$x_east + $column_width}]
set x_strip   [expr {$x_o1 + $macro_width}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The bank row stands 12 um above the south core edge on a row boundary.
set row_gap    12.0
set y_row      [expr {$core_y0 + round($row_gap / $row_height) * $row_height}]
set row_top    [expr {$y_row + 84.0}]

# Macros by master and by the unit that holds them, in index order
proc macros_of {macros master pattern} {
    set found {}
    foreach inst $macros {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
            set index 0
            regexp {(\d+)} $name -> index
            lappend found [list $index $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set banks     [macros_of $macros fakeram_256x128 {ref|bank}]
set originals [macros_of $macros fakeram_256x128 {org}]
set above     [macros_of $macros fakeram_256x64 {.}]
if {[llength $banks] != 4 || [llength $originals] != 2 || [llength $above] != 1} {
    error "floorplan: expected 4 bank, 2 original and 1 above-line macro, found\
           [llength $banks], [llength $originals] and [llength $above]"
}

# Pins sit on the west edge in R0 and on the east edge in MY.
set placements [list \
    [lindex $originals 0] $x_o0                           MY \
    [lindex $banks 0]     $x_b0                           R0 \
    [lindex $banks 1]     [expr {$x_b0 + $macro_width}]   MY \
    [lindex $banks 2]     $x_b2                           R0 \
    [lindex $banks 3]     [expr {$x_b2 + $macro_width}]   MY \
    [lindex $originals 1] $x_o1                           R0]
foreach {inst x orient} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y_row] -orientation $orient
}

# The above line stands against the north edge over the channel, pins west.
set x_above [expr {$x_channel + ($channel_width - $macro_width) / 2}]
set x_above [expr {round($x_above / $site_width) * $site_width}]
set y_above [expr {$core_y0 + floor(($core_y1 - 42.0 - $core_y0) / $row_height) * $row_height}]
place_macro -macro_name [[lindex $above 0] getName] -location [list $x_above $y_above] -orientation R0

foreach inst $macros { $inst setPlacementStatus FIRM }

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------

# Rows stop 1.08 um short of every macro edge, which leaves the pin edges a
# lane for their M4 escapes.
set halo 1.08
tapcell -distance $tap_pitch -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Regions for placement and reports
# ----------------------------------------------------------------------------

set regions [list \
    west_strip   [list $core_x0   $core_y0 $x_o0      $core_y1] \
    west_engines [list $x_west    $core_y0 $x_b0      $core_y1] \
    channel      [list $x_channel $y_row   $x_b2      $row_top] \
    north_band   [list $x_b0      $row_top $x_east    $core_y1] \
    south_band   [list $x_b0      $core_y0 $x_east    $y_row  ] \
    east_engines [list $x_east    $core_y0 $x_o1      $core_y1] \
    east_strip   [list $x_strip   $core_y0 $core_x1   $core_y1] \
    bank_row     [list $x_b0      $y_row   $x_east    $row_top]]
set region_file [open $build_dir/regions.txt w]
foreach {name box} $regions {
    puts $region_file [format "%-13s %9.3f %9.3f %9.3f %9.3f" $name {*}$box]
}
close $region_file

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

# The pass-through enters and leaves in the north band, level with its
# crossing on M4 and M6.
set north_low [expr {$row_top + 2.0}]
set_io_pin_constraint -region top:* -pin_names [ports_like {is_* org_*}]
set_io_pin_constraint -region bottom:* -pin_names [ports_like {ref_* md_*}]
set_io_pin_constraint -region left:$north_low-$die_y1 -pin_names [ports_like {pt_in_data*}]
set_io_pin_constraint -region right:$north_low-$die_y1 -pin_names [ports_like {pt_out_data*}]
set_io_pin_constraint -region left:$die_y0-$north_low \
    -pin_names [ports_like {s_axi_* clk axi_clk rst_n axi_rst_n scan_en scan_in*}]
set_io_pin_constraint -region right:$die_y0-$north_low -pin_names [ports_like {scan_out*}]
place_pins -hor_layers {M4 M6} -ver_layers {M5}

# ----------------------------------------------------------------------------
# Power grid and scan swap
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

check_macros
check_supplies

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
report_design_area
