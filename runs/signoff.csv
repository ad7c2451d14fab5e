name,figure,value
rti_tile,bench_latency_cycles,106
rti_tile,bench_test_rate_pct,100
rti_tile,cell_area_um2,9198.36
rti_tile,core_area_um2,18053.1
rti_tile,die_area_um2,18663.3
rti_tile,excepted_endpoints,0
rti_tile,exceptions,1
rti_tile,hold_slack_ns,0.001807
rti_tile,period_ns,0.8889
rti_tile,power_mw,25.5625
rti_tile,setup_slack_ns,0.013007
rti_tile,synth_cells,63296
rti_tile,timed_endpoints,24703
rti_tile,wire_length_um,371718
rti_top,bench_latency_cycles,106
rti_top,bench_test_rate_pct,100
rti_top,cell_area_um2,15921.9
rti_top,core_area_um2,318325
rti_top,die_area_um2,327312
rti_top,excepted_endpoints,1224
rti_top,exceptions,13
rti_top,hold_slack_ns,-0.084015
rti_top,max_delays_ns,0.8889
rti_top,period_ns,0.8889
rti_top,power_mw,500.188
rti_top,setup_slack_ns,-0.396543
rti_top,synth_cells,107833
rti_top,timed_endpoints,93165
rti_top,wire_length_um,865030
