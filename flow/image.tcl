set lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_lef $lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(LAYOUT_IMAGE_DEF)

foreach {control value} $::env(LAYOUT_IMAGE_CONTROLS) {
    gui::set_display_controls $control visible $value
}

# the whole die unless an area is given; without one the picture has no size off screen
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
if {[info exists ::env(LAYOUT_IMAGE_AREA)]} {
    set area $::env(LAYOUT_IMAGE_AREA)
}
save_image -area $area -width $::env(LAYOUT_IMAGE_WIDTH) $::env(LAYOUT_IMAGE_PNG)
