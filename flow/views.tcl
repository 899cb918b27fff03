source [file join [file dirname [info script]] setup.tcl]
set corner $::env(LAYOUT_CORNER)
set mode $::env(LAYOUT_VIEW_MODE)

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
puts "views: $mode at $corner from $spef_file"

# the mode's constraints without their driving cells, which the chip's own drivers replace; the tree is built
set mode_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $mode_sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# the checks that the sign-off times besides setup and hold
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The chip switches scan_en between shift and capture and drives test_mode for the whole test, so the shift view
# leaves both free to give them their arcs. Mode shift holds them at 1 in the block's own timing.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# cmd_rst_n is asynchronous, and the block bounds its path to the synchronizer with its own set_max_delay, which a
# view cannot carry. It gets no arcs, so the chip sees neither a clock relation nor a hold check on it.
set_false_path -from [get_ports cmd_rst_n]

if {[info exists ::env(LAYOUT_VIEW_DIR)]} {
    set views_dir $::env(LAYOUT_VIEW_DIR)
} else {
    set views_dir $build_dir/views
}
file mkdir $views_dir

# the late path to one port, stage by stage, when asked for
if {[info exists ::env(LAYOUT_VIEW_PATH_PORT)]} {
    source [file join $flow_dir .. handoff port_path.tcl]
    write_port_path $::env(LAYOUT_VIEW_PATH_PORT) $views_dir/path_${mode}_$corner.txt
}

write_timing_model -library_name ${top_module}_${mode}_$corner -cell_name $top_module \
    $views_dir/${top_module}_${mode}_$corner.lib
if {$mode eq "func" && $corner eq "typ"} {
    source $flow_dir/abstract.tcl
}
