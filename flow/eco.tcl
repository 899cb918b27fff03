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

# The clock is evened out again on the extracted wires. Branches and groups keep every pin and wire of the tree
# and change buffer sizes alone, while an early branch may take a balancing buffer at its root, whose two short
# nets the incremental route below joins. The sign-off times the slow corner with 1.12 times the extracted
# capacitance, which puts its register clocks 0.05 ns later on average than this extraction and up to 0.08 ns
# later one by one. With the same factor the two agree within 0.02 ns, so the balance reads a copy of the
# parasitics scaled so, and the repairs read the extraction itself.
set signoff_slow_capacitance 1.12
set routed [open $build_dir/7_eco_routed.spef]
set parasitics [read $routed]
close $routed
if {[regsub -line {^\*C_UNIT 1 PF$} $parasitics "*C_UNIT $signoff_slow_capacitance PF" parasitics] != 1} {
    error "no capacitance unit of 1 PF in $build_dir/7_eco_routed.spef"
}
set scaled [open $build_dir/7_eco_balance.spef w]
puts -nonewline $scaled $parasitics
close $scaled
unset parasitics
read_spef $build_dir/7_eco_balance.spef

set balance_estimate {}
set balance_new_buffers 0
set balance_lift_buffers 1
source $flow_dir/clock_balance.tcl
read_spef $build_dir/7_eco_routed.spef

# the derivative's repairs read the slow corner with the sign-off's capacitance
if {$slow_capacitance != 1.0} {
    foreach scene {func_slow shift_slow} {
        read_spef -corner $scene $build_dir/7_eco_balance.spef
    }
}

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
