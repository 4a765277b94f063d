# Tarazed-EOC partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size of a partition is 16,000 cells; the bar is twice that,
# because synthesis settings alone move the count by half.
cells = 32000

[limits]
# 2% per rail in all, shared out as 1% in the partition and 1% at the top.
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.26]

# The time stamp passes through the partition, timed on a virtual clock.
[[timing.clock]]
name = "ts_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]
optional = true

# Scan shift at 20 MHz
[[timing.clock]]
name = "ts_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.75]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Sort rate: one hit per cycle at 115 MHz, read as 114.99 at the 8.696 ns period.
[[goal]]
figure = "bench_sort_mhits_per_s"
min = 114.9

# Read latency from the read address register to the partition output
[[goal]]
figure = "bench_sorter_latency_cycles"
max = 4

# Sorter capacity: 64 bins of 16 hit words
[[goal]]
figure = "bench_sorter_capacity_hits"
min = 1024

# Outline at RTL freeze: 1,580 um wide for 16 double columns, and as high as
# 52% utilization needs (1,580 x 846.72 um), with room for one more row.
[[goal]]
figure = "die_area_um2"
max = 1344000
