name,figure,value
ical,bench_cycles,5518
ical,bench_latency_cycles,11
ical,bench_samples_per_cycle,8
ical,cell_area_um2,10106.5
ical,core_area_um2,28236.2
ical,die_area_um2,29719.9
ical,excepted_endpoints,32
ical,exceptions,7
ical,hold_slack_ns,0.008532
ical,latency_spread_cycles,0
ical,max_delays_ns,0.889
ical,period_ns,0.888889
ical,power_mw,50.6349
ical,setup_slack_ns,0.064282
ical,synth_cells,57223
ical,throughput_gsps,9
ical,timed_endpoints,43054
ical,wire_length_um,527852
