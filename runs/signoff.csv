name,figure,value
dinajpur_fxi,bench_cycles,25580
dinajpur_fxi,bench_delivered_pct,100
dinajpur_fxi,bench_latency_cycles,8
dinajpur_fxi,bench_offered_load_pct,73.5
dinajpur_fxi,cell_area_um2,8793.5
dinajpur_fxi,core_area_um2,23299.2
dinajpur_fxi,die_area_um2,23981.5
dinajpur_fxi,excepted_endpoints,196
dinajpur_fxi,exceptions,18
dinajpur_fxi,hold_slack_ns,0.004033
dinajpur_fxi,max_delays_ns,0.941
dinajpur_fxi,period_ns,9.412
dinajpur_fxi,power_mw,100.794
dinajpur_fxi,setup_slack_ns,0.083927
dinajpur_fxi,synth_cells,53739
dinajpur_fxi,timed_endpoints,50500
dinajpur_fxi,wire_length_um,380827
