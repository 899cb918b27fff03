# main clock
create_clock -name clk -period 8.3167 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# command clock
create_clock -name cmd_clk -period 24.95 [get_ports cmd_clk]
set_clock_uncertainty -setup 0.25 [get_clocks cmd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cmd_clk]

# functional mode
# scan shift is off in normal operation
set_case_analysis 0 [get_ports scan_en]
# test mode, which holds the resets released, is off in normal operation
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {trig_valid trig_data[*] scan_out[*]}]
set_load 0.020 [get_ports {rdo_valid rdo_data[*]}]

source /opt/signoff/sdc.tcl

# hit bus and main reset
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 3.3 [get_ports {hit_data[*] hit_mark rst_n}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {hit_data[*] hit_mark rst_n}]

# trigger word
set_output_delay {*}$clk_outside -max 3.7 [get_ports {trig_valid trig_data[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {trig_valid trig_data[*]}]

# readout record
set_output_delay {*}$clk_outside -max 4.5 [get_ports {rdo_valid rdo_data[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {rdo_valid rdo_data[*]}]

# scan and test ports, chains 0 to 6
set clk_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 3.3 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 3.7 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs

# command stream
set cmd_outside [at_mean_arrival cmd_clk]
set_input_delay {*}$cmd_outside -max 10.0 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$cmd_outside -min 0.0 [get_ports {cmd_valid cmd_data[*]}]

# scan chain 7, on the command clock
set_input_delay {*}$cmd_outside -max 3.3 [get_ports {scan_in[7]}]
set_input_delay {*}$cmd_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cmd_outside -max 3.7 [get_ports {scan_out[7]}]
set_output_delay {*}$cmd_outside -min 0.0 [get_ports {scan_out[7]}]

source [file join [file dirname [info script]] crossings.sdc]
