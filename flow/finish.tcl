source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_route

check_placement
check_antennas -report_file $build_dir/reports/7_final_antennas.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}
extract_parasitics -ext_model_file $rcx_rules
report_stage 7_final

save_stage 7_final def verilog
write_verilog -include_pwr_gnd $build_dir/7_final_power.v
