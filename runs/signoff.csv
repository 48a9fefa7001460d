name,figure,value
ccc,bench_hit_interval_cycles,2
ccc,bench_hit_latency_cycles,6
ccc,bench_mbist_cycles,6652
ccc,bench_same_connection_interval_cycles,2
ccc,cell_area_um2,9720.25
ccc,cell_energy_pj,7.96887
ccc,core_area_um2,32479.6
ccc,die_area_um2,34154.5
ccc,die_aspect,2
ccc,excepted_endpoints,372
ccc,exceptions,15
ccc,hold_slack_ns,0.004631
ccc,max_delays_ns,1
ccc,period_ns,1
ccc,power_mw,80.316
ccc,setup_slack_ns,0.032292
ccc,synth_cells,47120
ccc,timed_endpoints,141649
ccc,wire_length_um,652072
ccc-eco,bench_hit_interval_cycles,2
ccc-eco,bench_hit_latency_cycles,6
ccc-eco,bench_mbist_cycles,6664
ccc-eco,bench_same_connection_interval_cycles,2
ccc-eco,cell_area_um2,9578.99
ccc-eco,cell_energy_pj,7.55255
ccc-eco,core_area_um2,32479.6
ccc-eco,die_area_um2,34154.5
ccc-eco,die_aspect,2
ccc-eco,excepted_endpoints,380
ccc-eco,exceptions,16
ccc-eco,hold_slack_ns,0.004088
ccc-eco,max_delays_ns,1
ccc-eco,period_ns,1
ccc-eco,power_mw,79.9343
ccc-eco,setup_slack_ns,0.030522
ccc-eco,synth_cells,45944
ccc-eco,timed_endpoints,125536
ccc-eco,wire_length_um,659978
ccc_m14,bench_hit_interval_cycles,2
ccc_m14,bench_hit_latency_cycles,6
ccc_m14,bench_mbist_cycles,6652
ccc_m14,bench_same_connection_interval_cycles,2
ccc_m14,cell_area_um2,9687.83
ccc_m14,cell_energy_pj,7.538
ccc_m14,core_area_um2,32479.6
ccc_m14,die_area_um2,34154.5
ccc_m14,die_aspect,2
ccc_m14,excepted_endpoints,388
ccc_m14,exceptions,15
ccc_m14,hold_slack_ns,0.004484
ccc_m14,max_delays_ns,1
ccc_m14,period_ns,1
ccc_m14,power_mw,78.9805
ccc_m14,setup_slack_ns,0.068646
ccc_m14,synth_cells,47388
ccc_m14,timed_endpoints,140813
ccc_m14,wire_length_um,694803
ccc_sq,bench_hit_interval_cycles,2
ccc_sq,bench_hit_latency_cycles,6
ccc_sq,bench_mbist_cycles,6652
ccc_sq,bench_same_connection_interval_cycles,2
ccc_sq,cell_area_um2,9704
ccc_sq,cell_energy_pj,8.01978
ccc_sq,core_area_um2,30234.3
ccc_sq,die_area_um2,31755.2
ccc_sq,die_aspect,1
ccc_sq,excepted_endpoints,404
ccc_sq,exceptions,15
ccc_sq,hold_slack_ns,0.004801
ccc_sq,max_delays_ns,1
ccc_sq,period_ns,1
ccc_sq,power_mw,80.3968
ccc_sq,setup_slack_ns,0.08075
ccc_sq,synth_cells,47120
ccc_sq,timed_endpoints,141677
ccc_sq,wire_length_um,670828
ccc_sq-eco,bench_hit_interval_cycles,2
ccc_sq-eco,bench_hit_latency_cycles,6
ccc_sq-eco,bench_mbist_cycles,6664
ccc_sq-eco,bench_same_connection_interval_cycles,2
ccc_sq-eco,cell_area_um2,9579.48
ccc_sq-eco,cell_energy_pj,7.33201
ccc_sq-eco,core_area_um2,30234.3
ccc_sq-eco,die_area_um2,31755.2
ccc_sq-eco,die_aspect,1
ccc_sq-eco,excepted_endpoints,372
ccc_sq-eco,exceptions,16
ccc_sq-eco,hold_slack_ns,0.004272
ccc_sq-eco,max_delays_ns,1
ccc_sq-eco,period_ns,1
ccc_sq-eco,power_mw,79.7274
ccc_sq-eco,setup_slack_ns,0.075038
ccc_sq-eco,synth_cells,45944
ccc_sq-eco,timed_endpoints,125532
ccc_sq-eco,wire_length_um,679041
