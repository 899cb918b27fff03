source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 4_cts

source $flow_dir/route_settings.tcl
file delete -force $build_dir/reports/congestion.rpt
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
# the first route's report is kept, since the later incremental routes write over it; a route without overflow
# writes none
if {[file exists $build_dir/reports/congestion.rpt]} {
    file copy -force $build_dir/reports/congestion.rpt $build_dir/reports/congestion_first.rpt
} else {
    close [open $build_dir/reports/congestion_first.rpt w]
}
estimate_parasitics -global_routing
report_stage 5_global_route_first

# limits and timing on the routes, then antennas
global_route -start_incremental
repair_design_free
repair_timing -setup -skip_pin_swap
repair_hold {estimate_parasitics -global_routing} -hold_margin 0.05
repair_design_free
detailed_placement
global_route -end_incremental
repair_antennas -ratio_margin 30
check_placement
estimate_parasitics -global_routing
report_stage 5_global_route

save_stage 5_global_route def
