name,figure,value
hoopoe_cm-base,bench_cycles_per_frame,3
hoopoe_cm-base,bench_latency_cycles,18
hoopoe_cm-base,cell_area_um2,632030
hoopoe_cm-base,core_area_um2,5.66178e+06
hoopoe_cm-base,die_area_um2,5.74369e+06
hoopoe_cm-base,excepted_endpoints,356
hoopoe_cm-base,exceptions,16
hoopoe_cm-base,hold_slack_ns,0.086652
hoopoe_cm-base,max_delays_ns,8
hoopoe_cm-base,period_ns,8.3167
hoopoe_cm-base,power_mw,20.2047
hoopoe_cm-base,setup_slack_ns,1.58565
hoopoe_cm-base,synth_cells,23788
hoopoe_cm-base,timed_endpoints,27466
hoopoe_cm-base,wire_length_um,3.55719e+06
hoopoe_cm-base-eco1,bench_cycles_per_frame,3
hoopoe_cm-base-eco1,bench_latency_cycles,18
hoopoe_cm-base-eco1,cell_area_um2,645703
hoopoe_cm-base-eco1,core_area_um2,5.66178e+06
hoopoe_cm-base-eco1,die_area_um2,5.74369e+06
hoopoe_cm-base-eco1,excepted_endpoints,356
hoopoe_cm-base-eco1,exceptions,16
hoopoe_cm-base-eco1,hold_slack_ns,0.026733
hoopoe_cm-base-eco1,max_delays_ns,8
hoopoe_cm-base-eco1,period_ns,8.3167
hoopoe_cm-base-eco1,power_mw,29.628
hoopoe_cm-base-eco1,setup_slack_ns,1.09019
hoopoe_cm-base-eco1,synth_cells,25703
hoopoe_cm-base-eco1,timed_endpoints,27356
hoopoe_cm-base-eco1,wire_length_um,3.62063e+06
hoopoe_cm-reduced,bench_cycles_per_frame,3
hoopoe_cm-reduced,bench_latency_cycles,18
hoopoe_cm-reduced,cell_area_um2,639623
hoopoe_cm-reduced,core_area_um2,5.29797e+06
hoopoe_cm-reduced,die_area_um2,5.37756e+06
hoopoe_cm-reduced,excepted_endpoints,356
hoopoe_cm-reduced,exceptions,16
hoopoe_cm-reduced,hold_slack_ns,0.049199
hoopoe_cm-reduced,max_delays_ns,8
hoopoe_cm-reduced,period_ns,8.3167
hoopoe_cm-reduced,power_mw,20.5828
hoopoe_cm-reduced,setup_slack_ns,1.26867
hoopoe_cm-reduced,synth_cells,23788
hoopoe_cm-reduced,timed_endpoints,27466
hoopoe_cm-reduced,wire_length_um,3.65478e+06
hoopoe_cm-reduced-eco1,bench_cycles_per_frame,3
hoopoe_cm-reduced-eco1,bench_latency_cycles,18
hoopoe_cm-reduced-eco1,cell_area_um2,649780
hoopoe_cm-reduced-eco1,core_area_um2,5.29797e+06
hoopoe_cm-reduced-eco1,die_area_um2,5.37756e+06
hoopoe_cm-reduced-eco1,excepted_endpoints,356
hoopoe_cm-reduced-eco1,exceptions,16
hoopoe_cm-reduced-eco1,hold_slack_ns,0.064778
hoopoe_cm-reduced-eco1,max_delays_ns,8
hoopoe_cm-reduced-eco1,period_ns,8.3167
hoopoe_cm-reduced-eco1,power_mw,29.5838
hoopoe_cm-reduced-eco1,setup_slack_ns,1.1397
hoopoe_cm-reduced-eco1,synth_cells,25703
hoopoe_cm-reduced-eco1,timed_endpoints,27356
hoopoe_cm-reduced-eco1,wire_length_um,3.77447e+06
hoopoe_cm5,bench_cycles_per_frame,3
hoopoe_cm5,bench_latency_cycles,18
hoopoe_cm5,cell_area_um2,724174
hoopoe_cm5,core_area_um2,6.80585e+06
hoopoe_cm5,die_area_um2,6.89563e+06
hoopoe_cm5,die_per_placed_area,3.09888
hoopoe_cm5,excepted_endpoints,356
hoopoe_cm5,exceptions,16
hoopoe_cm5,hold_slack_ns,0.067911
hoopoe_cm5,max_delays_ns,8
hoopoe_cm5,period_ns,8.3167
hoopoe_cm5,power_mw,21.9004
hoopoe_cm5,setup_slack_ns,1.4567
hoopoe_cm5,synth_cells,29041
hoopoe_cm5,timed_endpoints,30236
hoopoe_cm5,wire_length_um,4.23879e+06
