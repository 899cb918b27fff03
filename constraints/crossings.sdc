# the write pointer is Gray coded, so a bound under one main period lets its synchronizer see one bit change at most
set_max_delay -ignore_clock_latency 8.0 -from [get_cells *u_fifo.u_write_pointer.gray_count*] -to [get_cells *u_fifo.u_write_pointer_sync.stage1*]
# the write pointer changes on the other clock, so its synchronizer has no hold relation to it
set_false_path -hold -from [get_cells *u_fifo.u_write_pointer.gray_count*] -to [get_cells *u_fifo.u_write_pointer_sync.stage1*]

# the read pointer is Gray coded, bounded as the write pointer
set_max_delay -ignore_clock_latency 8.0 -from [get_cells *u_fifo.u_read_pointer.gray_count*] -to [get_cells *u_fifo.u_read_pointer_sync.stage1*]
# the read pointer changes on the other clock
set_false_path -hold -from [get_cells *u_fifo.u_read_pointer.gray_count*] -to [get_cells *u_fifo.u_read_pointer_sync.stage1*]

# a FIFO word is read two main edges or more after the synchronized write pointer shows it, so one main period bounds it
set_max_delay -ignore_clock_latency 8.0 -from [get_cells *u_fifo.gen_entry*entry_word*] -to [get_cells *u_fifo.read_word*]
# a FIFO word is held still while it is read
set_false_path -hold -from [get_cells *u_fifo.gen_entry*entry_word*] -to [get_cells *u_fifo.read_word*]

# the dropped-packet count is Gray coded, bounded as the FIFO pointers
set_max_delay -ignore_clock_latency 8.0 -from [get_cells *u_drop_counter.u_count.gray_count*] -to [get_cells *u_drop_counter.u_count_sync.stage1*]
# the dropped-packet count changes on the other clock
set_false_path -hold -from [get_cells *u_drop_counter.u_count.gray_count*] -to [get_cells *u_drop_counter.u_count_sync.stage1*]

# the main reset asserts the command-domain reset synchronizer at once and is released through its two stages
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_cells *u_main_reset_sync.stage*]
# the main reset changes on the other clock
set_false_path -hold -from [get_clocks clk] -to [get_cells *u_main_reset_sync.stage*]

# the timer counts an endpoint as constrained only with a clocked arrival, so cmd_rst_n gets one at no delay
set_input_delay -clock cmd_clk 0.0 [get_ports cmd_rst_n]
# cmd_rst_n is asynchronous and enters only its two-stage synchronizer
set_max_delay -ignore_clock_latency 8.0 -from [get_ports cmd_rst_n] -to [get_cells *u_command_reset_sync.stage1*]
# cmd_rst_n has no clock
set_false_path -hold -from [get_ports cmd_rst_n] -to [get_cells *u_command_reset_sync.stage1*]
