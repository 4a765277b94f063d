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
