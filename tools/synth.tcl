lassign $argv out_dir top slots sdc
set rtl_files [lrange $argv 4 end]

# the layout flow's copy of the kit's views, which the layout, the sign-off and the hand-off read too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count 8

# the first library sets the units, so the SRAM comes last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# scan flops come from the swap after the floorplan, clock gates from their wrapper, delay cells from hold repair
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# register names must survive for the equivalence and netlist checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$slots eq "default"} {
    read_rtl -top $top {*}$rtl_files
} else {
    read_rtl -top $top -parameter NUM_SLOTS=$slots {*}$rtl_files
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results
report_cell_usage
puts "== estimate"
report_estimate -path_count 4
puts "== worst endpoints"
report_checks -path_count 20 -digits 3
puts "== sram reads"
report_checks -from [get_cells *u_macro*] -path_count 8 -digits 3
write_netlist $out_dir/$top.v
