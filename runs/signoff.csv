name,figure,value
eoc_partition,bench_cycles,3152
eoc_partition,bench_sort_mhits_per_s,114.94
eoc_partition,bench_sorter_capacity_hits,1024
eoc_partition,bench_sorter_latency_cycles,3
eoc_partition,cell_area_um2,428044
eoc_partition,core_area_um2,1.31755e+06
eoc_partition,die_area_um2,1.33782e+06
eoc_partition,excepted_endpoints,0
eoc_partition,exceptions,4
eoc_partition,hold_slack_ns,0.072698
eoc_partition,period_ns,8.6955
eoc_partition,power_mw,18.9765
eoc_partition,setup_slack_ns,0.948243
eoc_partition,synth_cells,14792
eoc_partition,timed_endpoints,26262
eoc_partition,wire_length_um,1.28099e+06
