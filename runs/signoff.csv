name,figure,value
xtr,bank_latency_spread,0
xtr,bench_bank_latency_max,6
xtr,bench_bank_latency_min,6
xtr,bench_channel_access_pct,99.53
xtr,bench_cycles,49176
xtr,bench_egress_beat_pct,96.74
xtr,bench_ingress_beat_pct,100
xtr,cell_area_um2,23402.3
xtr,core_area_um2,60117.4
xtr,die_area_um2,62272.9
xtr,die_aspect,1.29557
xtr,excepted_endpoints,1970
xtr,exceptions,15
xtr,hold_slack_ns,0.006029
xtr,max_delays_ns,1.176
xtr,period_ns,1.176
xtr,power_mw,118.421
xtr,setup_slack_ns,0.004488
xtr,synth_cells,124700
xtr,timed_endpoints,101283
xtr,wire_length_um,1.46748e+06
