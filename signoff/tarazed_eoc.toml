# Tarazed-EOC top level: sign-off configuration
include = "signoff/tarazed_eoc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tarazed_eoc/synth/tarazed_eoc.v"
def = "build/tarazed_eoc/final/tarazed_eoc.def"
gds = "build/tarazed_eoc/final/tarazed_eoc.gds"

[[mode]]
name = "func"
sdc = ["constraints/tarazed_eoc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarazed_eoc/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Hardened partition, four copies
[[macro]]
name = "eoc_partition"
lef = "build/eoc_partition/views/eoc_partition.lef"
gds = "build/eoc_partition/final/eoc_partition.gds"
lib = { slow = "build/eoc_partition/views/eoc_partition_slow.lib", typical = "build/eoc_partition/views/eoc_partition_typ.lib", fast = "build/eoc_partition/views/eoc_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties the top's own scan outputs low"

# Counter clears and reads that meet an event at their accepting edge
[[extra_bench]]
top = "counter_clear_tb"
files = ["tests/counter_clear_tb.sv"]
plusargs = ["+test=edge", "+test=traffic +seed=1", "+test=traffic +seed=2", "+test=traffic +seed=3", "+test=traffic +seed=4"]

# Asynchronous inputs named by the specification
[[crossing]]
scheme = "reset"
from = ["ts_rst_n"]
modes = ["func"]
reason = "the time-stamp reset clears the ts_clk count at once and is released by a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "the core and AXI4-Lite resets are synchronized to core_clk in both edges, because each domain's registers feed the other's"

# Scan shift budgets at the tester's pins
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Time stamp into the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ts_counter.ts_gray"]
reason = "Gray count, one bit changes a tick"

# The AXI4-Lite registers are 32-bit words, and the interface ignores the
# byte offset of each address.
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "byte offset of word-aligned register addresses, ignored by the interface"

# Scan data reaches the partitions' chains only while scan_en shifts, which
# the functional mode holds at 0 by case analysis.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan data, read only in shift; the functional mode holds scan_en at 0"

# Leave the kit's extra rules out of the top's whole run
# They run flat and took 152 minutes at the top. Each partition's own whole
# run holds them, and `make drc-extra-top` runs them on the top as built
# (signoff/tarazed_eoc_extra_rules.toml, run T21 of release 1.0.1).
[decks]
extra_rules = false
