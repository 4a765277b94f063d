# Tarazed-EOC partition: sign-off configuration
include = "signoff/eoc_partition.limits.toml"
design = "designs/eoc_partition.json"
patience = 3

[files]
synth = "build/eoc_partition/synth/eoc_partition.v"
def = "build/eoc_partition/final/eoc_partition.def"
gds = "build/eoc_partition/final/eoc_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/eoc_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eoc_partition/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

# Readout across bin boundaries, the look-ahead's target at k = 0 to 2
[[extra_bench]]
top = "sorter_turn_tb"
files = ["tests/sorter_turn_tb.sv"]
plusargs = ["+test=turn_case", "+test=shift0", "+test=shift1", "+test=shift2"]

# Port budgets of the partition. The north pins are the chip's column pins;
# the south interface leaves 40% of the period to the top's wires.
[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "ts_gray*"
modes = ["func"]
input_ns = [0.0, 7.25]

[[timing.port]]
name = "ts_drop*"
modes = ["func"]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.48]
output_ns = [0.0, 3.48]
driver = "sg13g2_buf_4"
load_ff = 10.0
