# Tarazed-EOC partition after a metal-only ECO: the register copy trial
# The main configuration's settings, with the ECO's layout and its start.
# Keep the tables below the frozen one equal to signoff/eoc_partition.toml.
name = "eoc_partition"
include = "signoff/eoc_partition.limits.toml"
design = "designs/eoc_partition.json"
patience = 3

[files]
synth = "build/eoc_partition/synth/eoc_partition.v"
def = "build/eoc_partition/eco/register_copy/eoc_partition.def"
gds = "build/eoc_partition/eco/register_copy/eoc_partition.gds"

# The released routed layout is the start. Cells, fill, the base layers, the
# pins and every metal and via layer stay as they are, but for the nets that
# the change touches, as the stage lists them in eco.tsv and rerouted.txt:
# the register's data and output nets, the reset leaf that the copy joins,
# the copy's output, the spare clock gate's enable before and after, the
# spare tie net that the copy's inputs leave, and a net beside the copy that
# the router moved.
[frozen]
start = "build/eoc_partition/final/eoc_partition.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["_03364_", "net21912", "g_eoc[7].u_eoc.fill[0]", "fill_copy", "clock_spare_enable_0_net", "spare_clock_open",
  "spare_arbiter_tielo_0_net", "_04846_"]
reason = "a metal-only change rewires spare cells of the released layout, whose masks below Metal1 are already made"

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
