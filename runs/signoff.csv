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
mysore_vlpi_1g,bench_bank_events_per_cycle,0.5
mysore_vlpi_1g,bench_cycles,16253
mysore_vlpi_1g,bench_hit_latency_cycles,5
mysore_vlpi_1g,bench_recount_words_per_cycle,1
mysore_vlpi_1g,bench_resident_events_per_cycle,1
mysore_vlpi_1g,bench_walk_events_per_cycle,0.889
mysore_vlpi_1g,bench_workload_end_ns,13728.5
mysore_vlpi_1g,bench_workload_overlap_cycles,1482
mysore_vlpi_1g,bench_workload_start_ns,10602.5
mysore_vlpi_1g,cell_area_um2,10025.3
mysore_vlpi_1g,core_area_um2,34773.9
mysore_vlpi_1g,die_area_um2,36103.3
mysore_vlpi_1g,excepted_endpoints,576
mysore_vlpi_1g,exceptions,10
mysore_vlpi_1g,hold_slack_ns,0.007047
mysore_vlpi_1g,max_delays_ns,1
mysore_vlpi_1g,period_ns,1
mysore_vlpi_1g,power_mw,40.9803
mysore_vlpi_1g,setup_slack_ns,0.048323
mysore_vlpi_1g,synth_cells,56949
mysore_vlpi_1g,timed_endpoints,58308
mysore_vlpi_1g,wire_length_um,547825
mysore_vlpi_banks,bench_bank_events_per_cycle,0.5
mysore_vlpi_banks,bench_cycles,16044
mysore_vlpi_banks,bench_hit_latency_cycles,5
mysore_vlpi_banks,bench_recount_words_per_cycle,1
mysore_vlpi_banks,bench_resident_events_per_cycle,0.559
mysore_vlpi_banks,bench_walk_events_per_cycle,0.889
mysore_vlpi_banks,bench_workload_end_ns,13396.5
mysore_vlpi_banks,bench_workload_overlap_cycles,2150
mysore_vlpi_banks,bench_workload_start_ns,10389.5
mysore_vlpi_banks,cell_area_um2,12231
mysore_vlpi_banks,core_area_um2,29765.4
mysore_vlpi_banks,die_area_um2,30993.8
mysore_vlpi_banks,excepted_endpoints,578
mysore_vlpi_banks,exceptions,10
mysore_vlpi_banks,hold_slack_ns,0.009118
mysore_vlpi_banks,max_delays_ns,1
mysore_vlpi_banks,period_ns,1
mysore_vlpi_banks,power_mw,44.3414
mysore_vlpi_banks,setup_slack_ns,0.040928
mysore_vlpi_banks,synth_cells,70394
mysore_vlpi_banks,timed_endpoints,66488
mysore_vlpi_banks,wire_length_um,747036
mysore_vlpi_clear,bench_bank_events_per_cycle,0.5
mysore_vlpi_clear,bench_cycles,16023
mysore_vlpi_clear,bench_hit_latency_cycles,5
mysore_vlpi_clear,bench_recount_words_per_cycle,1
mysore_vlpi_clear,bench_resident_events_per_cycle,1
mysore_vlpi_clear,bench_walk_events_per_cycle,0.889
mysore_vlpi_clear,bench_workload_end_ns,13440.5
mysore_vlpi_clear,bench_workload_overlap_cycles,1687
mysore_vlpi_clear,bench_workload_start_ns,10389.5
mysore_vlpi_clear,cell_area_um2,10647.3
mysore_vlpi_clear,core_area_um2,29765.4
mysore_vlpi_clear,die_area_um2,30993.8
mysore_vlpi_clear,excepted_endpoints,578
mysore_vlpi_clear,exceptions,10
mysore_vlpi_clear,hold_slack_ns,0.008252
mysore_vlpi_clear,max_delays_ns,1
mysore_vlpi_clear,period_ns,1
mysore_vlpi_clear,power_mw,42.3215
mysore_vlpi_clear,setup_slack_ns,0.040406
mysore_vlpi_clear,synth_cells,60689
mysore_vlpi_clear,timed_endpoints,60746
mysore_vlpi_clear,wire_length_um,607377
mysore_vlpi_compact,bench_bank_events_per_cycle,0.5
mysore_vlpi_compact,bench_cycles,16253
mysore_vlpi_compact,bench_hit_latency_cycles,5
mysore_vlpi_compact,bench_recount_words_per_cycle,1
mysore_vlpi_compact,bench_resident_events_per_cycle,1
mysore_vlpi_compact,bench_walk_events_per_cycle,0.889
mysore_vlpi_compact,bench_workload_end_ns,13728.5
mysore_vlpi_compact,bench_workload_overlap_cycles,1482
mysore_vlpi_compact,bench_workload_start_ns,10602.5
mysore_vlpi_compact,cell_area_um2,10032.3
mysore_vlpi_compact,core_area_um2,29765.4
mysore_vlpi_compact,die_area_um2,30993.8
mysore_vlpi_compact,excepted_endpoints,576
mysore_vlpi_compact,exceptions,10
mysore_vlpi_compact,hold_slack_ns,0.009238
mysore_vlpi_compact,max_delays_ns,1
mysore_vlpi_compact,period_ns,1
mysore_vlpi_compact,power_mw,41.1055
mysore_vlpi_compact,setup_slack_ns,0.042852
mysore_vlpi_compact,synth_cells,56949
mysore_vlpi_compact,timed_endpoints,58308
mysore_vlpi_compact,wire_length_um,556119
mysore_vlpi_eco,bench_bank_events_per_cycle,0.5
mysore_vlpi_eco,bench_cycles,15790
mysore_vlpi_eco,bench_hit_latency_cycles,5
mysore_vlpi_eco,bench_recount_words_per_cycle,1
mysore_vlpi_eco,bench_resident_events_per_cycle,1
mysore_vlpi_eco,bench_walk_events_per_cycle,0.889
mysore_vlpi_eco,bench_workload_end_ns,16506.9
mysore_vlpi_eco,bench_workload_overlap_cycles,1421
mysore_vlpi_eco,bench_workload_start_ns,12609.4
mysore_vlpi_eco,cell_area_um2,10016.4
mysore_vlpi_eco,core_area_um2,34773.9
mysore_vlpi_eco,die_area_um2,36103.3
mysore_vlpi_eco,excepted_endpoints,576
mysore_vlpi_eco,exceptions,10
mysore_vlpi_eco,hold_slack_ns,0.004829
mysore_vlpi_eco,max_delays_ns,1.25
mysore_vlpi_eco,period_ns,1.25
mysore_vlpi_eco,power_mw,33.8225
mysore_vlpi_eco,setup_slack_ns,0.264016
mysore_vlpi_eco,synth_cells,56384
mysore_vlpi_eco,timed_endpoints,58230
mysore_vlpi_eco,wire_length_um,570495
mysore_vlpi_fix,bench_bank_events_per_cycle,0.5
mysore_vlpi_fix,bench_cycles,16253
mysore_vlpi_fix,bench_hit_latency_cycles,5
mysore_vlpi_fix,bench_recount_words_per_cycle,1
mysore_vlpi_fix,bench_resident_events_per_cycle,1
mysore_vlpi_fix,bench_walk_events_per_cycle,0.889
mysore_vlpi_fix,bench_workload_end_ns,13728.5
mysore_vlpi_fix,bench_workload_overlap_cycles,1482
mysore_vlpi_fix,bench_workload_start_ns,10602.5
mysore_vlpi_fix,cell_area_um2,10280.3
mysore_vlpi_fix,core_area_um2,29765.4
mysore_vlpi_fix,die_area_um2,30993.8
mysore_vlpi_fix,excepted_endpoints,578
mysore_vlpi_fix,exceptions,10
mysore_vlpi_fix,hold_slack_ns,0.009353
mysore_vlpi_fix,max_delays_ns,1
mysore_vlpi_fix,period_ns,1
mysore_vlpi_fix,power_mw,41.8516
mysore_vlpi_fix,setup_slack_ns,0.026763
mysore_vlpi_fix,synth_cells,58359
mysore_vlpi_fix,timed_endpoints,58420
mysore_vlpi_fix,wire_length_um,608340
mysore_vlpi_spare,bench_bank_events_per_cycle,0.5
mysore_vlpi_spare,bench_cycles,16253
mysore_vlpi_spare,bench_hit_latency_cycles,5
mysore_vlpi_spare,bench_recount_words_per_cycle,1
mysore_vlpi_spare,bench_resident_events_per_cycle,1
mysore_vlpi_spare,bench_walk_events_per_cycle,0.889
mysore_vlpi_spare,bench_workload_end_ns,13728.5
mysore_vlpi_spare,bench_workload_overlap_cycles,1482
mysore_vlpi_spare,bench_workload_start_ns,10602.5
mysore_vlpi_spare,cell_area_um2,10164.5
mysore_vlpi_spare,core_area_um2,29765.4
mysore_vlpi_spare,die_area_um2,30993.8
mysore_vlpi_spare,excepted_endpoints,576
mysore_vlpi_spare,exceptions,10
mysore_vlpi_spare,hold_slack_ns,0.009259
mysore_vlpi_spare,max_delays_ns,1
mysore_vlpi_spare,period_ns,1
mysore_vlpi_spare,power_mw,41.1174
mysore_vlpi_spare,setup_slack_ns,0.058924
mysore_vlpi_spare,synth_cells,56949
mysore_vlpi_spare,timed_endpoints,58308
mysore_vlpi_spare,wire_length_um,559166
mysore_vlpi_vt,bench_bank_events_per_cycle,0.5
mysore_vlpi_vt,bench_cycles,15790
mysore_vlpi_vt,bench_hit_latency_cycles,5
mysore_vlpi_vt,bench_recount_words_per_cycle,1
mysore_vlpi_vt,bench_resident_events_per_cycle,1
mysore_vlpi_vt,bench_walk_events_per_cycle,0.889
mysore_vlpi_vt,bench_workload_end_ns,16506.9
mysore_vlpi_vt,bench_workload_overlap_cycles,1421
mysore_vlpi_vt,bench_workload_start_ns,12609.4
mysore_vlpi_vt,cell_area_um2,10016.4
mysore_vlpi_vt,core_area_um2,34773.9
mysore_vlpi_vt,die_area_um2,36103.3
mysore_vlpi_vt,excepted_endpoints,576
mysore_vlpi_vt,exceptions,10
mysore_vlpi_vt,hold_slack_ns,0.004829
mysore_vlpi_vt,max_delays_ns,1.25
mysore_vlpi_vt,period_ns,1.25
mysore_vlpi_vt,power_mw,33.6817
mysore_vlpi_vt,setup_slack_ns,0.067738
mysore_vlpi_vt,synth_cells,56384
mysore_vlpi_vt,timed_endpoints,58230
mysore_vlpi_vt,wire_length_um,570495
