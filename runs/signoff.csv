name,figure,value
duvetyn_spa,bench_event_latency_cycles,13
duvetyn_spa,bench_sustained_permille,994
duvetyn_spa,cell_area_um2,17825.6
duvetyn_spa,core_area_um2,58797.2
duvetyn_spa,die_area_um2,60971.1
duvetyn_spa,excepted_endpoints,9858
duvetyn_spa,exceptions,29
duvetyn_spa,hold_slack_ns,0.006732
duvetyn_spa,max_delays_ns,0.74
duvetyn_spa,period_ns,0.740741
duvetyn_spa,power_mw,208.102
duvetyn_spa,setup_slack_ns,0.019107
duvetyn_spa,synth_cells,97109
duvetyn_spa,timed_endpoints,148080
duvetyn_spa,wire_length_um,1.36514e+06
