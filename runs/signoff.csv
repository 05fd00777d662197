name,figure,value
mysore_vlpi,bench_bank_events_per_cycle,0.5
mysore_vlpi,bench_cycles,15790
mysore_vlpi,bench_hit_latency_cycles,5
mysore_vlpi,bench_recount_words_per_cycle,1
mysore_vlpi,bench_resident_events_per_cycle,1
mysore_vlpi,bench_walk_events_per_cycle,0.889
mysore_vlpi,bench_workload_end_ns,16506.9
mysore_vlpi,bench_workload_overlap_cycles,1421
mysore_vlpi,bench_workload_start_ns,12609.4
mysore_vlpi,cell_area_um2,9979.63
mysore_vlpi,core_area_um2,34773.9
mysore_vlpi,die_area_um2,36103.3
mysore_vlpi,excepted_endpoints,576
mysore_vlpi,exceptions,10
mysore_vlpi,hold_slack_ns,0.006282
mysore_vlpi,max_delays_ns,1.25
mysore_vlpi,period_ns,1.25
mysore_vlpi,power_mw,33.7097
mysore_vlpi,setup_slack_ns,0.286704
mysore_vlpi,synth_cells,55872
mysore_vlpi,timed_endpoints,58066
mysore_vlpi,wire_length_um,561638
