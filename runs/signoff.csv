name,figure,value
hfe,bench_beat_rate_pct,100
hfe,bench_latency_cycles,8
hfe,cell_area_um2,9903.07
hfe,core_area_um2,38967.1
hfe,die_area_um2,40693.4
hfe,excepted_endpoints,4734
hfe,exceptions,24
hfe,hold_slack_ns,-0.072058
hfe,max_delays_ns,0.909
hfe,period_ns,0.909
hfe,power_mw,57.7248
hfe,setup_slack_ns,-0.336385
hfe,synth_cells,56937
hfe,timed_endpoints,50584
hfe,wire_length_um,600235
