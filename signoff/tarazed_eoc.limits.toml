# Tarazed-EOC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# The top's own logic was planned at 9,000 cells and synthesizes to about
# 14,700, because its four receive FIFOs and nineteen rate counters are in
# flops. The setting stays at twice the plan.
cells = 18000

[limits]
# 2% per rail in all, shared out as 1% at the top and 1% in each partition.
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ts_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.391
uncertainty_ns = [0.05, 0.52]

# Scan shift at 20 MHz
[[timing.clock]]
name = "ts_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.75]
optional = true

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.52]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Functional port budgets
[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "ts_drop*"
modes = ["func"]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: one packet per cycle at 115 MHz. The bench divides by the
# 8.696 ns period, so one packet per cycle reads 114.99.
[[goal]]
figure = "bench_mhits_per_s"
min = 114.9

# Outline at RTL freeze: the 6,400 um strip, as high as the partitions at 52%
# utilization, the north port band and the south band for the FIFO and the top
# logic (6,400 x 1,291.42 um), with room for one more partition row.
[[goal]]
figure = "die_area_um2"
max = 8290000
