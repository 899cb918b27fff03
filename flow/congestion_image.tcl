set lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_lef $lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(LAYOUT_IMAGE_DEF)
set_thread_count 4

# openroad routes the layout again for the map
set_routing_layers -signal Metal1-Metal5
source [file join [file dirname [info script]] route_settings.tcl]
global_route -allow_congestion

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_heatmap Routing Layer all
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -width $::env(LAYOUT_IMAGE_WIDTH) $::env(LAYOUT_IMAGE_PNG)
