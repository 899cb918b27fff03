source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 7_eco

check_placement
check_antennas -report_file $build_dir/reports/8_final_antennas.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}
# extracted wires, written and read back for timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_final.spef
read_spef $build_dir/8_final.spef
report_stage 8_final

save_stage 8_final def verilog
write_verilog -include_pwr_gnd $build_dir/8_final_power.v
