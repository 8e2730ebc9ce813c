name,figure,value
bss_top,bench_capture_msps,240
bss_top,bench_cycles,3.76098e+06
bss_top,bench_latency_cycles,108
bss_top,cell_area_um2,9227.07
bss_top,core_area_um2,70627.9
bss_top,die_area_um2,70627.9
bss_top,excepted_endpoints,2168
bss_top,exceptions,8
bss_top,hold_slack_ns,0.007674
bss_top,max_delays_ns,0.8333
bss_top,period_ns,0.8333
bss_top,power_mw,76.9323
bss_top,setup_slack_ns,0.035612
bss_top,synth_cells,48294
bss_top,timed_endpoints,57166
bss_top,wire_length_um,549597
bss_top_eco1,bench_capture_msps,212
bss_top_eco1,bench_cycles,3.75648e+06
bss_top_eco1,bench_latency_cycles,108
bss_top_eco1,cell_area_um2,9715.69
bss_top_eco1,core_area_um2,70627.9
bss_top_eco1,die_area_um2,70627.9
bss_top_eco1,excepted_endpoints,1980
bss_top_eco1,exceptions,8
bss_top_eco1,hold_slack_ns,0.00981
bss_top_eco1,max_delays_ns,0.9434
bss_top_eco1,period_ns,0.9434
bss_top_eco1,power_mw,82.579
bss_top_eco1,setup_slack_ns,0.03572
bss_top_eco1,synth_cells,52103
bss_top_eco1,timed_endpoints,56734
bss_top_eco1,wire_length_um,567142
bss_top_eco2,bench_capture_msps,212
bss_top_eco2,bench_cycles,3.75648e+06
bss_top_eco2,bench_latency_cycles,108
bss_top_eco2,cell_area_um2,9298.83
bss_top_eco2,core_area_um2,70627.9
bss_top_eco2,die_area_um2,70627.9
bss_top_eco2,excepted_endpoints,2160
bss_top_eco2,exceptions,8
bss_top_eco2,hold_slack_ns,0.009913
bss_top_eco2,max_delays_ns,0.9434
bss_top_eco2,period_ns,0.9434
bss_top_eco2,power_mw,70.5884
bss_top_eco2,setup_slack_ns,0.034653
bss_top_eco2,synth_cells,47372
bss_top_eco2,timed_endpoints,57158
bss_top_eco2,wire_length_um,534594
