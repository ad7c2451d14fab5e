name,figure,value
rti_tile,bench_latency_cycles,105
rti_tile,bench_test_rate_pct,100
rti_tile,cell_area_um2,7560.36
rti_tile,core_area_um2,14456.3
rti_tile,die_area_um2,14997
rti_tile,excepted_endpoints,0
rti_tile,exceptions,1
rti_tile,hold_slack_ns,0.000847
rti_tile,period_ns,0.8889
rti_tile,power_mw,25.9521
rti_tile,setup_slack_ns,0.014685
rti_tile,synth_cells,50819
rti_tile,timed_endpoints,21221
rti_tile,wire_length_um,292928
