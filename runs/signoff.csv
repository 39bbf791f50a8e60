name,figure,value
ical,bench_cycles,5518
ical,bench_latency_cycles,11
ical,bench_samples_per_cycle,8
ical,cell_area_um2,9633.62
ical,core_area_um2,28236.2
ical,die_area_um2,29719.9
ical,excepted_endpoints,32
ical,exceptions,7
ical,hold_slack_ns,0.0106
ical,latency_spread_cycles,0
ical,max_delays_ns,0.889
ical,period_ns,0.888889
ical,power_mw,46.1628
ical,setup_slack_ns,0.027229
ical,synth_cells,57055
ical,throughput_gsps,9
ical,timed_endpoints,43082
ical,wire_length_um,519315
ical_eco1,bench_cycles,5518
ical_eco1,bench_latency_cycles,11
ical_eco1,bench_samples_per_cycle,8
ical_eco1,cell_area_um2,9637.93
ical_eco1,core_area_um2,28236.2
ical_eco1,die_area_um2,29719.9
ical_eco1,excepted_endpoints,32
ical_eco1,exceptions,7
ical_eco1,hold_slack_ns,0.010599
ical_eco1,latency_spread_cycles,0
ical_eco1,max_delays_ns,0.889
ical_eco1,period_ns,0.888889
ical_eco1,power_mw,46.256
ical_eco1,setup_slack_ns,0.027226
ical_eco1,synth_cells,57246
ical_eco1,throughput_gsps,9
ical_eco1,timed_endpoints,43094
ical_eco1,wire_length_um,524217
ical_eco2,bench_cycles,5518
ical_eco2,bench_latency_cycles,11
ical_eco2,bench_samples_per_cycle,8
ical_eco2,cell_area_um2,9638.9
ical_eco2,core_area_um2,28236.2
ical_eco2,die_area_um2,29719.9
ical_eco2,excepted_endpoints,32
ical_eco2,exceptions,7
ical_eco2,hold_slack_ns,0.009201
ical_eco2,latency_spread_cycles,0
ical_eco2,max_delays_ns,0.889
ical_eco2,period_ns,0.888889
ical_eco2,power_mw,46.2587
ical_eco2,setup_slack_ns,0.027226
ical_eco2,synth_cells,57738
ical_eco2,throughput_gsps,9
ical_eco2,timed_endpoints,43094
ical_eco2,wire_length_um,524278
