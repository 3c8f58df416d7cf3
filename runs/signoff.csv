name,figure,value
nectarine_cwb,bench_evict_trip_max,87
nectarine_cwb,bench_rdown_trip_max,88
nectarine_cwb,bench_records_per_cycle,1
nectarine_cwb,bench_snoop_contended_cycles,7
nectarine_cwb,bench_snoop_cycles,7
nectarine_cwb,bench_spacing_records_per_cycle,1
nectarine_cwb,bench_steady_end_ns,4877
nectarine_cwb,bench_steady_start_ns,1544
nectarine_cwb,cell_area_um2,9615.34
nectarine_cwb,core_area_um2,38970.7
nectarine_cwb,die_area_um2,39879.9
nectarine_cwb,excepted_endpoints,1020
nectarine_cwb,exceptions,18
nectarine_cwb,hold_slack_ns,0.005836
nectarine_cwb,max_delays_ns,11.111
nectarine_cwb,period_ns,1.111
nectarine_cwb,power_mw,64.7309
nectarine_cwb,setup_slack_ns,0.026497
nectarine_cwb,synth_cells,46739
nectarine_cwb,timed_endpoints,68710
nectarine_cwb,wire_length_um,574319
