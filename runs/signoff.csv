name,figure,value
ufa,bench_burst_stall_cycles,0
ufa,bench_cycles,28970
ufa,bench_grant_first_word_cycles,10
ufa,bench_grant_latency_cycles,11
ufa,bench_idle_end_ns,246184
ufa,bench_idle_start_ns,243671
ufa,bench_load_end_ns,243323
ufa,bench_load_start_ns,176442
ufa,bench_window_fragments,64
ufa,cell_area_um2,1.02988e+06
ufa,core_area_um2,3.70887e+06
ufa,die_area_um2,3.79318e+06
ufa,excepted_endpoints,4966
ufa,exceptions,16
ufa,hold_slack_ns,0.012688
ufa,max_delays_ns,8.695
ufa,period_ns,8.695
ufa,power_mw,21.819
ufa,setup_slack_ns,-0.719665
ufa,synth_cells,49561
ufa,timed_endpoints,35817
ufa,wire_length_um,3.76223e+06
ufa_eco1,bench_burst_stall_cycles,0
ufa_eco1,bench_cycles,28970
ufa_eco1,bench_grant_first_word_cycles,10
ufa_eco1,bench_grant_latency_cycles,11
ufa_eco1,bench_idle_end_ns,246184
ufa_eco1,bench_idle_start_ns,243671
ufa_eco1,bench_load_end_ns,243323
ufa_eco1,bench_load_start_ns,176442
ufa_eco1,bench_window_fragments,64
ufa_eco1,cell_area_um2,1.02742e+06
ufa_eco1,cells_disturbed,756
ufa_eco1,core_area_um2,3.70887e+06
ufa_eco1,die_area_um2,3.79318e+06
ufa_eco1,excepted_endpoints,4998
ufa_eco1,exceptions,16
ufa_eco1,hold_slack_ns,0.019805
ufa_eco1,max_delays_ns,8.695
ufa_eco1,period_ns,8.695
ufa_eco1,power_mw,21.358
ufa_eco1,setup_slack_ns,-1.4611
ufa_eco1,synth_cells,49698
ufa_eco1,timed_endpoints,35853
ufa_eco1,wire_length_um,3.59825e+06
ufa_eco2,bench_burst_stall_cycles,0
ufa_eco2,bench_cycles,29596
ufa_eco2,bench_grant_first_word_cycles,10
ufa_eco2,bench_grant_latency_cycles,11
ufa_eco2,bench_idle_end_ns,251636
ufa_eco2,bench_idle_start_ns,249123
ufa_eco2,bench_load_end_ns,248775
ufa_eco2,bench_load_start_ns,176442
ufa_eco2,bench_window_fragments,64
ufa_eco2,cell_area_um2,1.03724e+06
ufa_eco2,cells_disturbed,213
ufa_eco2,core_area_um2,3.70887e+06
ufa_eco2,die_area_um2,3.79318e+06
ufa_eco2,excepted_endpoints,4964
ufa_eco2,exceptions,16
ufa_eco2,hold_slack_ns,0.006999
ufa_eco2,max_delays_ns,8.695
ufa_eco2,period_ns,8.695
ufa_eco2,power_mw,22.5077
ufa_eco2,setup_slack_ns,-0.953742
ufa_eco2,synth_cells,49607
ufa_eco2,timed_endpoints,35808
ufa_eco2,wire_length_um,3.88329e+06
