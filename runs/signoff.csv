name,figure,value
ufa,bench_burst_stall_cycles,0
ufa,bench_cycles,28018
ufa,bench_grant_first_word_cycles,9
ufa,bench_grant_latency_cycles,10
ufa,bench_idle_end_ns,237914
ufa,bench_idle_start_ns,235401
ufa,bench_load_end_ns,235053
ufa,bench_load_start_ns,176442
ufa,bench_window_fragments,64
ufa,cell_area_um2,1.00618e+06
ufa,core_area_um2,3.70887e+06
ufa,die_area_um2,3.79318e+06
ufa,excepted_endpoints,4930
ufa,exceptions,16
ufa,hold_slack_ns,0.052076
ufa,max_delays_ns,8.695
ufa,period_ns,8.695
ufa,power_mw,19.2691
ufa,setup_slack_ns,-0.624181
ufa,synth_cells,49205
ufa,timed_endpoints,35021
ufa,wire_length_um,3.5928e+06
