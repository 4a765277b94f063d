name,figure,value
eoc_partition,bench_cycles,3152
eoc_partition,bench_sort_mhits_per_s,114.94
eoc_partition,bench_sorter_capacity_hits,1024
eoc_partition,bench_sorter_latency_cycles,3
eoc_partition,cell_area_um2,424040
eoc_partition,core_area_um2,1.31161e+06
eoc_partition,die_area_um2,1.33185e+06
eoc_partition,excepted_endpoints,0
eoc_partition,exceptions,4
eoc_partition,hold_slack_ns,0.043176
eoc_partition,period_ns,8.6955
eoc_partition,power_mw,19.1076
eoc_partition,setup_slack_ns,1.02406
eoc_partition,synth_cells,14522
eoc_partition,timed_endpoints,26248
eoc_partition,wire_length_um,1.25261e+06
