name,figure,value
dongting_egress,bench_cycles,11776
dongting_egress,bench_first_beat_latency_ns,11.852
dongting_egress,bench_lane_changes,71429
dongting_egress,bench_tx_beat_pct,100
dongting_egress,cell_area_um2,18799
dongting_egress,core_area_um2,35614.9
dongting_egress,die_area_um2,36456.3
dongting_egress,excepted_endpoints,3036
dongting_egress,exceptions,19
dongting_egress,hold_slack_ns,0.002159
dongting_egress,max_delays_ns,11.8888
dongting_egress,multicycles,-1
dongting_egress,period_ns,0.8888
dongting_egress,power_mw,119.974
dongting_egress,setup_slack_ns,0.00174
dongting_egress,synth_cells,96627
dongting_egress,timed_endpoints,99178
dongting_egress,wire_length_um,1.00341e+06
