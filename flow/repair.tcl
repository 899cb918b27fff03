source [file join [file dirname [info script]] setup.tcl]
load_stage 2_global_place

# ports behind a buffer each, then slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design_free
detailed_placement
estimate_parasitics -placement
report_stage 3_place_design

# setup at the slow corner, without pin swaps or rebuilt logic: both revisions keep the scanned netlist's logic,
# buffers and sizes aside
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement
report_stage 3_place

save_stage 3_place def
