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
