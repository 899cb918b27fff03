source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_global_route

# fill before detailed routing, which then routes around it
filler_placement $fill_cells
global_connect

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build_dir/reports/6_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/6_route_antennas.rpt

save_stage 6_route
