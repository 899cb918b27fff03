source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

# a first placement by wire length alone gives the flops the places by which the chains are stitched
set density 0.5
global_placement -density $density -skip_io
source $flow_dir/scan_stitch.tcl
write_verilog $build_dir/2_scan.v

global_placement -density $density -timing_driven -skip_initial_place
source $flow_dir/spares.tcl
detailed_placement
estimate_parasitics -placement
report_stage 2_global_place
save_stage 2_global_place def verilog
check_design $build_dir/reports/2_global_place_checks.rpt
