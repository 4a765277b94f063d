#!/usr/bin/env python3
"""Share of flops behind clock gates"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

TARGET = 90.0
GATE_CELLS = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP_CELLS = re.compile(r"sg13g2_s?df\w*$")
BUFFER_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)

NETLISTS = {
    "synth": ("build/eoc_partition/synth/eoc_partition.v", "build/tarazed_eoc/synth/tarazed_eoc.v"),
    "placed": ("build/eoc_partition/pnr/5_place.v", "build/tarazed_eoc/pnr/6_place.def"),
    "routed": ("build/eoc_partition/final/eoc_partition.v", "build/tarazed_eoc/final/tarazed_eoc.v"),
}


def top_netlist(path):
    """Return a netlist of the top, written from its layout when given a DEF."""
    if path.suffix != ".def":
        return path
    netlist = pathlib.Path("build/checks") / f"tarazed_eoc_{path.stem}.v"
    if netlist.exists() and netlist.stat().st_mtime > path.stat().st_mtime:
        return netlist
    print(f"gating: writing {netlist} from {path}")
    environment = {"NETLIST_DEF": str(path), "NETLIST_OUT": str(netlist),
                   "NETLIST_LEF": "build/eoc_partition/views/eoc_partition.lef"}
    result = subprocess.run(["openroad", "-exit", "-no_init", "scripts/write_netlist.tcl"],
                            env={**os.environ, **environment},
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise OSError(f"cannot write a netlist of {path}")
    return netlist


def bypass_gates(text):
    """Replace every clock gate by a buffer from its clock input."""
    def replace(match):
        pins = dict(PIN.findall(match.group(3)))
        return f"sg13g2_buf_1 {match.group(2)} (.A({pins['CLK']}), .X({pins['GCLK']}));"
    return INSTANCE.sub(lambda m: replace(m) if GATE_CELLS.match(m.group(1)) else m.group(0), text)


def measure(path, bypass):
    """Count the flops of a netlist by what their clock pin traces back to."""
    text = path.read_text()
    if bypass:
        text = bypass_gates(text)
    driver = {}
    flops = []
    gates = 0
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (cell, pins)
        if GATE_CELLS.match(cell):
            gates += 1
        if FLOP_CELLS.match(cell) and "CLK" in pins:
            flops.append(pins["CLK"])
    for target, source in ASSIGN.findall(text):
        driver[target.strip()] = ("assign", {"A": source.strip()})

    # Follow each clock pin back through buffers to a gate, a port or other logic
    gated = 0
    port = 0
    other = 0
    for net in flops:
        for _ in range(64):
            if net not in driver:
                port += 1
                break
            cell, pins = driver[net]
            if GATE_CELLS.match(cell):
                gated += 1
                break
            if cell == "assign" or BUFFER_CELLS.match(cell):
                net = pins.get("A", "")
                continue
            other += 1
            break
    return len(flops), gated, port, other, gates


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates")
    parser.add_argument("--stage", choices=NETLISTS, default="synth")
    parser.add_argument("--bypass-gates", action="store_true",
                        help="measure copies in which every clock gate is a buffer")
    arguments = parser.parse_args()

    partition_path, top_path = (pathlib.Path(name) for name in NETLISTS[arguments.stage])
    results = {}
    try:
        for level, path in (("eoc_partition", partition_path), ("tarazed_eoc", top_path)):
            if not path.is_file():
                raise OSError(f"cannot read {path}")
            if level == "tarazed_eoc":
                path = top_netlist(path)
            print(f"gating: reading {path}")
            results[level] = measure(path, arguments.bypass_gates)
    except OSError as error:
        print(f"gating: FAIL {error}")
        return 1

    # Judge each level and the whole chip, four partitions and the top
    partition = results["eoc_partition"]
    top = results["tarazed_eoc"]
    results["all"] = tuple(4 * p + t for p, t in zip(partition, top))
    failures = 0
    print(f"gating:      {'level':<14} {'flops':>6} {'gated':>6} {'port':>6} {'logic':>6} {'gates':>6} {'share':>7}")
    for level, (flops, gated, port, other, gates) in results.items():
        share = 100.0 * gated / flops if flops else 0.0
        verdict = "PASS" if flops and share >= TARGET else "FAIL"
        failures += verdict == "FAIL"
        print(f"gating: {verdict} {level:<14} {flops:6d} {gated:6d} {port:6d} {other:6d} {gates:6d} {share:6.1f}%")
    print(f"gating: {'PASS' if not failures else 'FAIL'} at least {TARGET:.0f}% of flops behind clock gates "
          f"({arguments.stage}{', gates bypassed' if arguments.bypass_gates else ''})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
