# scan clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name cmd_clk -period 40.0 [get_ports cmd_clk]
set_clock_uncertainty -setup 0.25 [get_clocks cmd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cmd_clk]

# shift mode
# every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode holds every reset released and every clock gate open
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ports on clk, with chains 0 to 6
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {hit_data[*] hit_mark rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {trig_valid trig_data[*] rdo_valid rdo_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 16.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 16.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# ports on cmd_clk, with chain 7
set cmd_outside [at_mean_arrival cmd_clk]
set cmd_inputs [get_ports {cmd_valid cmd_data[*] scan_in[7]}]
set_input_delay {*}$cmd_outside -max 16.0 $cmd_inputs
set_input_delay {*}$cmd_outside -min 0.0 $cmd_inputs
set_output_delay {*}$cmd_outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cmd_outside -min 0.0 [get_ports {scan_out[7]}]

source [file join [file dirname [info script]] crossings.sdc]
