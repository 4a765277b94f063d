name,figure,value
eoc_partition,bench_cycles,3151
eoc_partition,bench_sort_mhits_per_s,115
eoc_partition,bench_sorter_capacity_hits,1024
eoc_partition,bench_sorter_latency_cycles,3
eoc_partition,cell_area_um2,425676
eoc_partition,core_area_um2,1.31755e+06
eoc_partition,die_area_um2,1.33782e+06
eoc_partition,excepted_endpoints,0
eoc_partition,exceptions,4
eoc_partition,hold_slack_ns,0.07127
eoc_partition,period_ns,8.6955
eoc_partition,power_mw,19.2837
eoc_partition,setup_slack_ns,1.10778
eoc_partition,synth_cells,16176
eoc_partition,timed_endpoints,23756
eoc_partition,wire_length_um,1.30142e+06
tarazed_eoc,bench_axi_reset_first_write_cycles,4
tarazed_eoc,bench_backpressure_dropped_hits,1570
tarazed_eoc,bench_core_reset_first_read_cycles,2
tarazed_eoc,bench_counters_frames_per_cycle,0.75
tarazed_eoc,bench_counters_late_per_cycle,1.001
tarazed_eoc,bench_cycles,7808
tarazed_eoc,bench_idle_end_ns,104639
tarazed_eoc,bench_idle_markers,5
tarazed_eoc,bench_idle_start_ns,287
tarazed_eoc,bench_mhits_per_s,114.93
tarazed_eoc,bench_overload_mhits_per_s,114.93
tarazed_eoc,bench_overload_seed1_mhits_per_s,114.93
tarazed_eoc,bench_overload_seed2_mhits_per_s,114.93
tarazed_eoc,bench_overload_seed3_mhits_per_s,114.95
tarazed_eoc,bench_stall_delivered_hits,1112
tarazed_eoc,bench_stall_dropped_hits,56
tarazed_eoc,bench_workload_end_ns,61532.9
tarazed_eoc,bench_workload_packets_per_cycle,0.9995
tarazed_eoc,bench_workload_start_ns,13331
tarazed_eoc,cell_area_um2,574187
tarazed_eoc,core_area_um2,8.1027e+06
tarazed_eoc,die_area_um2,8.26509e+06
tarazed_eoc,excepted_endpoints,170
tarazed_eoc,exceptions,13
tarazed_eoc,hold_slack_ns,0.055067
tarazed_eoc,max_delays_ns,13.0455
tarazed_eoc,period_ns,8.6955
tarazed_eoc,power_mw,103.766
tarazed_eoc,setup_slack_ns,0.587131
tarazed_eoc,synth_cells,14625
tarazed_eoc,timed_endpoints,30815
tarazed_eoc,wire_length_um,2.77072e+06
