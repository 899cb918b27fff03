source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_route

# Timing on the extracted routes, with the cut resistances of the kit's technology LEF, which the sign-off's
# extraction takes: the platform's estimate values are a tenth of them, and the clock trunk changes layer often.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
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

# the clock's branches and groups evened out again on the extracted wires, by the sizes of the tree's buffers
# alone, which keeps every pin and wire of the tree
set balance_estimate {}
set balance_new_buffers 0
source $flow_dir/clock_balance.tcl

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
