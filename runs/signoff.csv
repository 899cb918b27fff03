name,figure,value
hoopoe_cm-base,bench_cycles_per_frame,3
hoopoe_cm-base,bench_latency_cycles,18
hoopoe_cm-base,cell_area_um2,645703
hoopoe_cm-base,core_area_um2,5.66178e+06
hoopoe_cm-base,die_area_um2,5.74369e+06
hoopoe_cm-base,excepted_endpoints,356
hoopoe_cm-base,exceptions,16
hoopoe_cm-base,hold_slack_ns,0.026733
hoopoe_cm-base,max_delays_ns,8
hoopoe_cm-base,period_ns,8.3167
hoopoe_cm-base,power_mw,29.6267
hoopoe_cm-base,setup_slack_ns,1.09019
hoopoe_cm-base,synth_cells,25706
hoopoe_cm-base,timed_endpoints,27351
hoopoe_cm-base,wire_length_um,3.61884e+06
hoopoe_cm-reduced,bench_cycles_per_frame,3
hoopoe_cm-reduced,bench_latency_cycles,18
hoopoe_cm-reduced,cell_area_um2,649780
hoopoe_cm-reduced,core_area_um2,5.29797e+06
hoopoe_cm-reduced,die_area_um2,5.37756e+06
hoopoe_cm-reduced,excepted_endpoints,356
hoopoe_cm-reduced,exceptions,16
hoopoe_cm-reduced,hold_slack_ns,0.064775
hoopoe_cm-reduced,max_delays_ns,8
hoopoe_cm-reduced,period_ns,8.3167
hoopoe_cm-reduced,power_mw,29.5823
hoopoe_cm-reduced,setup_slack_ns,1.1397
hoopoe_cm-reduced,synth_cells,25706
hoopoe_cm-reduced,timed_endpoints,27351
hoopoe_cm-reduced,wire_length_um,3.77206e+06
