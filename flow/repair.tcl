source [file join [file dirname [info script]] setup.tcl]
load_stage 2_global_place

# ports behind a buffer each, then slew, load and fanout; scan_en and test_mode are held by both modes, so they are
# freed for this step alone to get their buffer trees
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {scan_en test_mode}]
}
set_mode func
detailed_placement
estimate_parasitics -placement
report_stage 3_place_design

# setup at the slow corner
repair_timing -setup
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement
report_stage 3_place

save_stage 3_place def
