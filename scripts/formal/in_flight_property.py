# Sort_done load property of the sorter on the partition's time base
import os

from pyosys import libyosys as ys

ID = ys.IdString
design = ys.yosys_get_design()
sources = os.environ["PROPERTY_SOURCES"].split()
top = "sorter_timed"
sorter = "u_sorter.u_sorter."


def log(text):
    ys.log(f"property: {text}\n")


# Read the unit without its assertions
for command in [f"read_slang --ignore-assertions --top {top} " + " ".join(sources), f"hierarchy -top {top}",
                "proc", "flatten", "opt_clean"]:
    ys.run_pass(command, design)
module = design.module(ID(f"\\{top}"))

# Put each flop behind a clock gate on the gate's own clock, with its enable
# The gate's latch passes the enable that stands at the rising edge, so an
# enabled flop takes the same values. The sorter's gates all hang on the free
# clock.
with_enable = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
gates = [cell for cell in module.selected_cells() if cell.type.str() == "\\sg13g2_slgcp_1"]
if not gates:
    raise RuntimeError("no clock gate")
moved = 0
for index, gate in enumerate(gates):
    gated = gate.getPort(ID("\\GCLK"))
    enable = module.Or(ID(f"$gate_enable_{index}"), gate.getPort(ID("\\GATE")), gate.getPort(ID("\\SCE")))
    behind = 0
    for cell in list(module.selected_cells()):
        if cell.name == gate.name or not cell.hasPort(ID("\\CLK")) or cell.getPort(ID("\\CLK")) != gated:
            continue
        kind = cell.type.str()
        if kind in with_enable:
            cell.type = ID(with_enable[kind])
            cell.setParam(ID("\\EN_POLARITY"), ys.Const(1, 1))
            cell.setPort(ID("\\EN"), enable)
        elif kind in with_enable.values():
            cell.setPort(ID("\\EN"), module.And(ID(f"$gate_enable_{index}_{moved}"), cell.getPort(ID("\\EN")), enable))
        else:
            raise RuntimeError(f"{kind} behind the clock gate {gate.name.str()}")
        cell.setPort(ID("\\CLK"), gate.getPort(ID("\\CLK")))
        moved += 1
        behind += 1
    if behind == 0:
        raise RuntimeError(f"no flop behind the clock gate {gate.name.str()}")
for gate in gates:
    module.remove(gate)
log(f"{moved} flop cells moved from {len(gates)} gated clocks to the free clock")
clocks = {cell.getPort(ID("\\CLK")).as_wire().name.str() for cell in module.selected_cells() if cell.hasPort(ID("\\CLK"))}
if clocks != {"\\clk"}:
    raise RuntimeError(f"flops on clocks {sorted(clocks)}")


def signal(name):
    wire = module.wire(ID(f"\\{sorter}{name}"))
    if wire is None:
        raise RuntimeError(f"no signal {sorter}{name}")
    return ys.SigSpec(wire)


# Assert that sort_done would load its own value where the mutant's load differs
# The mutant inverts the in-flight term of done_load, so it loads exactly where
# the RTL does not, but only in cycles with no read enable, no move of the
# drain pointer and sort_done equal to it. If done_next equals sort_done in
# every such reachable cycle, both copies keep the same value in every cycle.
read_enabled = module.ReduceOr(ID("$read_enabled"), signal("read_enable"))
apart = module.Ne(ID("$done_apart"), signal("sort_done"), signal("drain_bin"))
loads_anyway = module.Or(ID("$loads_anyway"), module.Or(ID("$read_or_move"), read_enabled, signal("drain_load")), apart)
same_value = module.Eq(ID("$same_value"), signal("done_next"), signal("sort_done"))
holds = module.Or(ID("$load_property"), loads_anyway, same_value)

# Start from reset, then leave the reset free
first = module.Initstate(ID("$first_step"))
module.addAssume(ID("$reset_first"), module.LogicNot(ID("$reset_low"), ys.SigSpec(module.wire(ID("\\rst_n")))), first)
module.addAssert(ID("$in_flight_load"), holds, module.LogicNot(ID("$after_first"), first))

for command in ["opt_clean", "check -assert", "write_rtlil property.il"]:
    ys.run_pass(command, design)
log("wrote property.il")
