source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_global_route

# fill before detailed routing, which then routes around it; no decap cells, since they break Metal1 rules here
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build_dir/reports/6_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/6_route_antennas.rpt

save_stage 6_route
