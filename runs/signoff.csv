name,figure,value
mysore_vlpi,bench_bank_events_per_cycle,0.501
mysore_vlpi,bench_cycles,14999
mysore_vlpi,bench_hit_latency_cycles,5
mysore_vlpi,bench_recount_words_per_cycle,1
mysore_vlpi,bench_resident_events_per_cycle,1
mysore_vlpi,bench_walk_events_per_cycle,0.889
mysore_vlpi,bench_workload_end_ns,15480.6
mysore_vlpi,bench_workload_overlap_cycles,1457
mysore_vlpi,bench_workload_start_ns,11276.9
mysore_vlpi,cell_area_um2,10963.6
mysore_vlpi,core_area_um2,36061.4
mysore_vlpi,die_area_um2,37408.3
mysore_vlpi,excepted_endpoints,576
mysore_vlpi,exceptions,10
mysore_vlpi,hold_slack_ns,0.005347
mysore_vlpi,max_delays_ns,1.25
mysore_vlpi,period_ns,1.25
mysore_vlpi,power_mw,34.4609
mysore_vlpi,setup_slack_ns,0.315657
mysore_vlpi,synth_cells,60477
mysore_vlpi,timed_endpoints,61828
mysore_vlpi,wire_length_um,628900
