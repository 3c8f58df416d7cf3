name,figure,value
nectarine_cwb,bench_evict_trip_max,86
nectarine_cwb,bench_rdown_trip_max,88
nectarine_cwb,bench_records_per_cycle,1
nectarine_cwb,bench_snoop_contended_cycles,7
nectarine_cwb,bench_snoop_cycles,7
nectarine_cwb,bench_spacing_records_per_cycle,1
nectarine_cwb,bench_steady_end_ns,4877
nectarine_cwb,bench_steady_start_ns,1544
nectarine_cwb,cell_area_um2,10600.5
nectarine_cwb,core_area_um2,38970.7
nectarine_cwb,die_area_um2,40186.1
nectarine_cwb,excepted_endpoints,1020
nectarine_cwb,exceptions,18
nectarine_cwb,hold_slack_ns,0.005913
nectarine_cwb,max_delays_ns,11.111
nectarine_cwb,period_ns,1.111
nectarine_cwb,power_mw,65.1413
nectarine_cwb,setup_slack_ns,0.029344
nectarine_cwb,synth_cells,49488
nectarine_cwb,timed_endpoints,76344
nectarine_cwb,wire_length_um,614636
nectarine_cwb_1ghz,bench_evict_trip_max,86
nectarine_cwb_1ghz,bench_rdown_trip_max,88
nectarine_cwb_1ghz,bench_records_per_cycle,1
nectarine_cwb_1ghz,bench_snoop_contended_cycles,7
nectarine_cwb_1ghz,bench_snoop_cycles,7
nectarine_cwb_1ghz,bench_spacing_records_per_cycle,1
nectarine_cwb_1ghz,bench_steady_end_ns,4877
nectarine_cwb_1ghz,bench_steady_start_ns,1544
nectarine_cwb_1ghz,cell_area_um2,11108.5
nectarine_cwb_1ghz,core_area_um2,31797.4
nectarine_cwb_1ghz,die_area_um2,32896.1
nectarine_cwb_1ghz,excepted_endpoints,1020
nectarine_cwb_1ghz,exceptions,18
nectarine_cwb_1ghz,hold_slack_ns,0.008212
nectarine_cwb_1ghz,max_delays_ns,11
nectarine_cwb_1ghz,period_ns,1
nectarine_cwb_1ghz,power_mw,71.6163
nectarine_cwb_1ghz,setup_slack_ns,0.018245
nectarine_cwb_1ghz,synth_cells,52694
nectarine_cwb_1ghz,timed_endpoints,76344
nectarine_cwb_1ghz,wire_length_um,674550
nectarine_cwb_1ghz_meco,bench_evict_trip_max,86
nectarine_cwb_1ghz_meco,bench_rdown_trip_max,88
nectarine_cwb_1ghz_meco,bench_records_per_cycle,1
nectarine_cwb_1ghz_meco,bench_snoop_contended_cycles,7
nectarine_cwb_1ghz_meco,bench_snoop_cycles,7
nectarine_cwb_1ghz_meco,bench_spacing_records_per_cycle,1
nectarine_cwb_1ghz_meco,bench_steady_end_ns,4877
nectarine_cwb_1ghz_meco,bench_steady_start_ns,1544
nectarine_cwb_1ghz_meco,cell_area_um2,11027
nectarine_cwb_1ghz_meco,core_area_um2,31797.4
nectarine_cwb_1ghz_meco,die_area_um2,32896.1
nectarine_cwb_1ghz_meco,excepted_endpoints,1024
nectarine_cwb_1ghz_meco,exceptions,18
nectarine_cwb_1ghz_meco,hold_slack_ns,0.002855
nectarine_cwb_1ghz_meco,max_delays_ns,11
nectarine_cwb_1ghz_meco,period_ns,1
nectarine_cwb_1ghz_meco,power_mw,71.5106
nectarine_cwb_1ghz_meco,setup_slack_ns,0.019877
nectarine_cwb_1ghz_meco,synth_cells,52874
nectarine_cwb_1ghz_meco,timed_endpoints,76346
nectarine_cwb_1ghz_meco,wire_length_um,671078
nectarine_cwb_1ghz_spare,bench_evict_trip_max,86
nectarine_cwb_1ghz_spare,bench_rdown_trip_max,88
nectarine_cwb_1ghz_spare,bench_records_per_cycle,1
nectarine_cwb_1ghz_spare,bench_snoop_contended_cycles,7
nectarine_cwb_1ghz_spare,bench_snoop_cycles,7
nectarine_cwb_1ghz_spare,bench_spacing_records_per_cycle,1
nectarine_cwb_1ghz_spare,bench_steady_end_ns,4877
nectarine_cwb_1ghz_spare,bench_steady_start_ns,1544
nectarine_cwb_1ghz_spare,cell_area_um2,11027
nectarine_cwb_1ghz_spare,core_area_um2,31797.4
nectarine_cwb_1ghz_spare,die_area_um2,32896.1
nectarine_cwb_1ghz_spare,excepted_endpoints,1020
nectarine_cwb_1ghz_spare,exceptions,18
nectarine_cwb_1ghz_spare,hold_slack_ns,0.003022
nectarine_cwb_1ghz_spare,max_delays_ns,11
nectarine_cwb_1ghz_spare,period_ns,1
nectarine_cwb_1ghz_spare,power_mw,71.507
nectarine_cwb_1ghz_spare,setup_slack_ns,0.019932
nectarine_cwb_1ghz_spare,synth_cells,52694
nectarine_cwb_1ghz_spare,timed_endpoints,76344
nectarine_cwb_1ghz_spare,wire_length_um,670226
nectarine_cwb_compact,bench_evict_trip_max,86
nectarine_cwb_compact,bench_rdown_trip_max,88
nectarine_cwb_compact,bench_records_per_cycle,1
nectarine_cwb_compact,bench_snoop_contended_cycles,7
nectarine_cwb_compact,bench_snoop_cycles,7
nectarine_cwb_compact,bench_spacing_records_per_cycle,1
nectarine_cwb_compact,bench_steady_end_ns,4877
nectarine_cwb_compact,bench_steady_start_ns,1544
nectarine_cwb_compact,cell_area_um2,10974
nectarine_cwb_compact,core_area_um2,31797.4
nectarine_cwb_compact,die_area_um2,32896.1
nectarine_cwb_compact,excepted_endpoints,1020
nectarine_cwb_compact,exceptions,18
nectarine_cwb_compact,hold_slack_ns,0.00633
nectarine_cwb_compact,max_delays_ns,11.111
nectarine_cwb_compact,period_ns,1.111
nectarine_cwb_compact,power_mw,65.4796
nectarine_cwb_compact,setup_slack_ns,0.03851
nectarine_cwb_compact,synth_cells,52636
nectarine_cwb_compact,timed_endpoints,76344
nectarine_cwb_compact,wire_length_um,645290
nectarine_cwb_eco,bench_evict_trip_max,86
nectarine_cwb_eco,bench_rdown_trip_max,88
nectarine_cwb_eco,bench_records_per_cycle,1
nectarine_cwb_eco,bench_snoop_contended_cycles,7
nectarine_cwb_eco,bench_snoop_cycles,7
nectarine_cwb_eco,bench_spacing_records_per_cycle,1
nectarine_cwb_eco,bench_steady_end_ns,4877
nectarine_cwb_eco,bench_steady_start_ns,1544
nectarine_cwb_eco,cell_area_um2,10952.2
nectarine_cwb_eco,core_area_um2,38970.7
nectarine_cwb_eco,die_area_um2,40186.1
nectarine_cwb_eco,excepted_endpoints,1020
nectarine_cwb_eco,exceptions,18
nectarine_cwb_eco,hold_slack_ns,0.00786
nectarine_cwb_eco,max_delays_ns,11.111
nectarine_cwb_eco,period_ns,1.111
nectarine_cwb_eco,power_mw,65.5209
nectarine_cwb_eco,setup_slack_ns,0.022761
nectarine_cwb_eco,synth_cells,49488
nectarine_cwb_eco,timed_endpoints,76344
nectarine_cwb_eco,wire_length_um,620000
