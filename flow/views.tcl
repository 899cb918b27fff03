source [file join [file dirname [info script]] setup.tcl]
set corner $::env(LAYOUT_CORNER)

# one corner to a session, so that no view takes another corner's delays
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_names {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $names $corner].lib
read_liberty $platform/lib/${sram_master}_[dict get $sram_names $corner].lib
read_db $build_dir/8_final.odb

# the hand-off reads the parasitics that the sign-off timed at this corner, in place of the flow's own extraction
if {[info exists ::env(LAYOUT_VIEW_SPEF)]} {
    set spef_file $::env(LAYOUT_VIEW_SPEF)
} else {
    set spef_file $build_dir/8_final.spef
}
read_spef $spef_file
puts "views: $corner from $spef_file"

# the functional constraints without their driving cells, which the chip's own drivers replace; the tree is built
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

if {[info exists ::env(LAYOUT_VIEW_DIR)]} {
    set views_dir $::env(LAYOUT_VIEW_DIR)
} else {
    set views_dir $build_dir/views
}
file mkdir $views_dir
write_timing_model -library_name hoopoe_cm_$corner -cell_name hoopoe_cm $views_dir/hoopoe_cm_$corner.lib
if {$corner eq "typ"} {
    source $flow_dir/abstract.tcl
}
