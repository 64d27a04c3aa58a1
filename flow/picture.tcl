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

# Highlight groups: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 5 dark
# green, 6 purple. Clock, repair and port buffers stay uncoloured.
set unit_groups {
    {^g_engine\\\[0\\\]}  0
    {^g_engine\\\[1\\\]}  1
    {^g_engine\\\[2\\\]}  2
    {^g_engine\\\[3\\\]}  3
    {^u_passthru}         4
    {^u_axi_regs}         5
    {^u_}                 6
}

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

    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach {pattern group} $::unit_groups {
            if {[regexp $pattern $name]} {
                gui::highlight_inst $name $group
                break
            }
        }
    }

    save_image -width 700 $::env(SPR_IMAGE)
}

gui::show draw_picture false
