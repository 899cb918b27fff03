source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_route

# timing on the extracted routes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_eco_routed.spef
read_spef $build_dir/7_eco_routed.spef
report_stage 7_eco_routed

# repairs where the extracted routes miss limits or timing, then the changed nets are routed again
proc cell_list {} {
    lsort [lmap inst [$::block getInsts] {list [$inst getName] [[$inst getMaster] getName]}]
}
set cells_before [cell_list]
remove_fillers
global_route -start_incremental
repair_design_free
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.02
repair_design_free
detailed_placement
global_route -end_incremental
set cells_after [cell_list]
if {$cells_after ne $cells_before} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $build_dir/reports/7_eco_drc.rpt -verbose 1
}
filler_placement $fill_cells
global_connect
puts "stage: eco [expr {$cells_after eq $cells_before ? "changed no cell" : "added or resized cells"}]"

save_stage 7_eco
