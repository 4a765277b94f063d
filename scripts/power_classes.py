#!/usr/bin/env python3
"""Power of the flat block by level, class and clock domain

Reads the plain-name netlists of the top and the partition and the cell
power lists that layout_power.tcl writes, one for each activity, and prints
the tables of the power breakdown. Classes follow the clock network, which
is traced from the clock ports through buffers, inverters and delay cells,
across the partitions' ports, into clock gates, flops and SRAMs:

  clock to gates     clock buffers between a clock port and the first gate
  clock gates        the integrated clock gates
  clock below gates  clock buffers behind a gate
  flops              sequential cells (their clock pins' internal power too)
  logic              other cells of the function, ties included
  repair and hold    buffers and delay cells that layout added on data nets
  port buffers       layout's buffers at the levels' ports
  spares             the spare cells
  SRAMs              the macros, by their Liberty models
  fill               fill and antenna cells

A cell's switching power is that of the net that it drives, wire included.
Logic joins the clock domain of the flops and SRAMs that it feeds; logic
that feeds no register (output ports only) stands as 'none'.

Usage: power_classes.py PARTITION_NETLIST TOP_NETLIST NAME=CELLS_TSV... [--json OUT]
"""

import collections
import json
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}
GATES = re.compile(r"sg13g2_(s?lgcp)_")
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dlh|dll|sdf|edf|dfe)")
BUFFERS = re.compile(r"sg13g2_(buf_|inv_|dlygate|dlyb|clkbuf|clkinv)")
SRAM = re.compile(r"RM_IHPSG13_")
FILL = re.compile(r"sg13g2_(fill|decap|antenna)")
REPAIR = re.compile(r"^(hold|load_slew|rebuffer|fanout|max_cap|remap|split|wire|max_length|clock_delay)\d+$")
PORT_BUFFER = re.compile(r"^(input|output|port_buffer)\d+$")
CLASSES = ["clock to gates", "clock gates", "clock below gates", "flops", "logic", "repair and hold",
           "port buffers", "spares", "SRAMs", "fill"]
DOMAINS = ["core", "axi", "ts", "none"]
# The AXI4-Lite clock is the core clock behind this gate
AXI_GATE = "e_u_axi_gate_u_cell"


def is_output(master, pin):
    if SRAM.match(master):
        return pin.startswith(("A_DOUT", "B_DOUT"))
    return pin in OUTPUTS


def parse_netlist(path):
    """Modules: name -> (ports {name: (direction, width)}, instances, assigns)"""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, _, content = body.groups()
        ports = {}
        for decl in re.finditer(r"\b(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", content):
            direction, _, msb, lsb, names = decl.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            for port in names.split(","):
                ports[port.strip()] = (direction, width)
        instances = []
        for inst in re.finditer(r"^\s*(\w+)\s+([\w$]+)\s*\((.*?)\);", content, re.S | re.M):
            master, iname, conns = inst.groups()
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            pins = {}
            for conn in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", conns):
                pins[conn.group(1)] = conn.group(2).strip()
            instances.append((master, iname, pins))
        assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", content, re.M)
        modules[name] = (ports, instances, assigns)
    return modules


def bits(expression):
    """Nets of a connection, most significant first; constants give None"""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in expression[1:-1].split(",") for bit in bits(part)]
    if not expression or "'" in expression:
        return [None]
    return [expression]


class Nets:
    """Union of net names, flat"""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def flatten(partition_path, top_path):
    partition_module = parse_netlist(partition_path)["eoc_partition"]
    top_module = parse_netlist(top_path)["tarazed_eoc"]
    nets = Nets()
    cells = {}
    levels = [("", top_module)]
    partition_instances = [inst for inst in top_module[1] if inst[0] == "eoc_partition"]
    for _, iname, _ in partition_instances:
        levels.append((iname + "/", partition_module))
    for prefix, (ports, instances, assigns) in levels:
        for left, right in assigns:
            if "'" not in right:
                nets.join(prefix + left, prefix + right)
        for master, iname, pins in instances:
            if master == "eoc_partition":
                continue
            flat = {}
            for pin, expr in pins.items():
                connected = bits(expr)
                if len(connected) == 1:
                    flat[pin] = prefix + connected[0] if connected[0] else None
                else:
                    for index, net in enumerate(reversed(connected)):
                        flat[f"{pin}[{index}]"] = prefix + net if net else None
            cells[prefix + iname] = (master, flat)
    # Join each partition's port bits to the top's nets
    ports = partition_module[0]
    for _, iname, pins in partition_instances:
        for port, expr in pins.items():
            direction, width = ports[port]
            connected = bits(expr)
            if width == 0:
                names = [port]
            else:
                names = [f"{port}[{i}]" for i in range(width - 1, -1, -1)]
            if len(connected) != len(names):
                raise ValueError(f"{iname}.{port}: {len(connected)} nets for {len(names)} bits")
            for inner, outer in zip(names, connected):
                if outer is not None:
                    nets.join(outer, f"{iname}/{inner}")
    loads = collections.defaultdict(list)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net is None:
                continue
            root = nets.find(net)
            if is_output(master, pin):
                driver[root] = (name, pin)
            else:
                loads[root].append((name, pin))
    return cells, nets, loads, driver


def trace_clocks(cells, nets, loads):
    """Clock class and domain of each clock cell, flop and SRAM"""
    clock_class, domain = {}, {}
    queue = collections.deque([(nets.find("core_clk"), "core", False), (nets.find("ts_clk"), "ts", False)])
    seen = set()
    while queue:
        net, clock, gated = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master, pins = cells[name]
            if GATES.match(master) and pin == "CLK":
                here = "axi" if name.endswith(AXI_GATE) else clock
                clock_class[name], domain[name] = "clock gates", here
                queue.append((nets.find(pins["GCLK"]), here, True))
            elif SEQUENTIAL.match(master) or SRAM.match(master):
                domain.setdefault(name, clock)
            elif BUFFERS.match(master) and pin == "A":
                clock_class[name] = "clock below gates" if gated else "clock to gates"
                domain[name] = clock
                out = pins.get("X") or pins.get("Y")
                if out:
                    queue.append((nets.find(out), clock, gated))
    return clock_class, domain


def assign_logic(cells, nets, driver, domain):
    """Logic joins the domain of the registers that it feeds"""
    for register in [name for name, (master, _) in cells.items()
                     if SEQUENTIAL.match(master) or SRAM.match(master)]:
        if register not in domain:
            continue
        stack = []
        for pin, net in cells[register][1].items():
            if net and not is_output(cells[register][0], pin) and not pin.endswith("CLK"):
                stack.append(nets.find(net))
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None:
                continue
            name = source[0]
            master, pins = cells[name]
            if name in domain or SEQUENTIAL.match(master) or SRAM.match(master):
                continue
            domain[name] = domain[register]
            for pin, net_in in pins.items():
                if net_in and not is_output(master, pin):
                    stack.append(nets.find(net_in))


def classify(name, master, clock_class):
    leaf = name.rsplit("/", 1)[-1]
    if SRAM.match(master):
        return "SRAMs"
    if "spare_" in leaf:
        return "spares"
    if name in clock_class:
        return clock_class[name]
    if FILL.match(master):
        return "fill"
    if SEQUENTIAL.match(master):
        return "flops"
    if PORT_BUFFER.match(leaf):
        return "port buffers"
    if REPAIR.match(leaf):
        return "repair and hold"
    return "logic"


def main():
    arguments = sys.argv[1:]
    json_out = None
    if "--json" in arguments:
        index = arguments.index("--json")
        json_out = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) < 3:
        print(__doc__)
        return 1
    partition_path, top_path, runs = arguments[0], arguments[1], arguments[2:]
    cells, nets, loads, driver = flatten(partition_path, top_path)
    clock_class, domain = trace_clocks(cells, nets, loads)
    assign_logic(cells, nets, driver, domain)
    result = {}
    for run in runs:
        label, path = run.split("=", 1)
        table = collections.defaultdict(float)
        listed = 0
        top = []
        with open(path) as source:
            header = source.readline().split("\t")
            if header[0] != "instance":
                raise ValueError(f"{path} has no header")
            for line in source:
                name, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
                if name not in cells:
                    raise ValueError(f"{path}: cell {name} is not in the netlists")
                listed += 1
                level = "partitions" if "/" in name else "top"
                kind = classify(name, master, clock_class)
                where = domain.get(name, "none")
                dynamic = float(internal) + float(switching)
                table[(level, kind, where, "dynamic")] += dynamic
                table[(level, kind, where, "leakage")] += float(leakage)
                top.append((float(total), name, master, kind, where))
        missing = sum(1 for name, (master, _) in cells.items() if master != "eoc_partition") - listed
        if missing:
            raise ValueError(f"{path} lists {listed} cells, {missing} fewer than the netlists")
        top.sort(reverse=True)
        result[label] = {"table": {"|".join(key): value for key, value in table.items()},
                         "highest": [list(entry) for entry in top[:10]]}
        print_tables(label, table, top[:10])
    if json_out:
        json.dump(result, open(json_out, "w"), indent=1)
    return 0


def print_tables(label, table, top):
    def total(**keys):
        return sum(value for key, value in table.items()
                   if all(dict(zip(("level", "kind", "domain", "part"), key))[k] == v for k, v in keys.items()))
    print(f"classes: activity {label}, milliwatts")
    print(f"classes: {'class':<18} {'top':>8} {'partitions':>11} {'block':>8}")
    for kind in CLASSES:
        row = [total(level="top", kind=kind, part="dynamic") * 1e3,
               total(level="partitions", kind=kind, part="dynamic") * 1e3]
        print(f"classes: {kind:<18} {row[0]:8.3f} {row[1]:11.3f} {sum(row):8.3f}")
    row = [total(level="top", part="leakage") * 1e3, total(level="partitions", part="leakage") * 1e3]
    print(f"classes: {'leakage':<18} {row[0]:8.3f} {row[1]:11.3f} {sum(row):8.3f}")
    row = [total(level="top") * 1e3, total(level="partitions") * 1e3]
    print(f"classes: {'total':<18} {row[0]:8.3f} {row[1]:11.3f} {sum(row):8.3f}")
    print(f"classes: {'domain':<18} {'top':>8} {'partitions':>11} {'block':>8}")
    for where in DOMAINS:
        row = [total(level="top", domain=where) * 1e3, total(level="partitions", domain=where) * 1e3]
        print(f"classes: {where:<18} {row[0]:8.3f} {row[1]:11.3f} {sum(row):8.3f}")
    print("classes: highest cells")
    for power, name, master, kind, where in top:
        print(f"classes:   {power * 1e3:7.3f} {name} {master} ({kind}, {where})")


if __name__ == "__main__":
    sys.exit(main())
