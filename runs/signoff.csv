name,figure,value
duvetyn_spa,bench_event_latency_cycles,13
duvetyn_spa,bench_sustained_permille,995
duvetyn_spa,cell_area_um2,17840.3
duvetyn_spa,core_area_um2,58797.2
duvetyn_spa,die_area_um2,60971.1
duvetyn_spa,excepted_endpoints,9874
duvetyn_spa,exceptions,29
duvetyn_spa,hold_slack_ns,0.007619
duvetyn_spa,max_delays_ns,0.74
duvetyn_spa,period_ns,0.740741
duvetyn_spa,power_mw,210.527
duvetyn_spa,setup_slack_ns,0.016263
duvetyn_spa,synth_cells,95797
duvetyn_spa,timed_endpoints,148104
duvetyn_spa,wire_length_um,1.41227e+06
