# ============================================================================
# picture.tcl  layout picture of a DEF in OpenROAD
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(SPR_DEF)

# ----------------------------------------------------------------------------
# Colours by unit
# ----------------------------------------------------------------------------

# SPR_COLOURS lists GROUP INSTANCE for every cell with a unit
# (scripts/unit_colours.py): the cells named after their unit, and the
# logic between them by its nets. Highlight groups: 0 green, 1 yellow,
# 2 cyan, 3 magenta (engines 0 to 3), 4 red (pass-through stages), 5 dark
# green (register file), 6 purple (the other units). Clock tree cells and
# cells reached only through the clock, scan or wide nets stay uncoloured.
set colours {}
set source [open $::env(SPR_COLOURS)]
while {[gets $source line] >= 0} {
    lassign [split $line " "] group name
    lappend colours $group $name
}
close $source
if {![llength $colours]} { error "picture: no colours in $::env(SPR_COLOURS)" }

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

# Cell outlines, fill, the supply straps and the signal wires are hidden,
# because at about 0.45 um a pixel they cover the whole core. The cells show
# only as the colour of their unit, and of the routing only the clock trees
# are drawn.
proc draw_picture {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach layer {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
        gui::set_display_controls "Layers/$layer" visible false
    }

    foreach {group name} $::colours {
        gui::highlight_inst $name $group
    }

    save_image -width 700 $::env(SPR_IMAGE)
}

gui::show draw_picture false
