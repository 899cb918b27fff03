source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place

# clock tree from the notch pins over the L, SRAM clock pins included; IHP's fanout limit of 8 binds the leaves
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 120 -balance_levels
detailed_placement

# port budgets now count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 4_cts_tree

# setup first, then hold at both corners; the SRAM inputs take a margin for their large hold requirement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 4_cts

save_stage 4_cts def
