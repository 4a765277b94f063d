# Wire RC fit to the sign-off extraction

import os
import re
import sys
from collections import defaultdict

import numpy as np
import odb
from openroad import Design, Tech

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS = ["Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# Nets shorter than this carry little but the pin end effects
SHORTEST_NET_UM = 5.0


def kit_lefs():
    platform = os.environ.setdefault("PLATFORM_DIR", os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2")
    sram = os.environ.setdefault("SRAM_DIR", os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram")
    return [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef",
            sram + "/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"]


# Run a Tcl command at global level, and stop on its error
def tcl(design, command):
    status = design.evalTclString(f"list [catch {{uplevel #0 {{{command}}}}} result] $result")
    code, result = status.split(" ", 1)
    if code != "0":
        sys.exit(f"fit: {command}: {result}")
    return result.strip("{}")


# Extract a layout as sign-off does and measure its routed wires
def extract_layout(label, def_file, extra_lefs, spef_file):
    tech = Tech()
    for lef in kit_lefs() + extra_lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    tcl(design, "source flow/common/parasitics.tcl")
    tcl(design, "set_kit_via_resistance")
    tcl(design, "define_process_corner -ext_model_index 0 X")
    tcl(design, "extract_parasitics -ext_model_file $::extraction_rules")
    tcl(design, f"write_spef {spef_file}")
    scales = {corner: float(tcl(design, f"set ::capacitance_scale({corner})")) for corner in ("slow", "typ", "fast")}

    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = defaultdict(float)
        vias = defaultdict(int)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    vias[via.getTopLayer().getLowerLayer().getName()] += 1
                elif box.isSegment():
                    width = min(box.getDX(), box.getDY())
                    lengths[box.getTechLayer().getName()] += (max(box.getDX(), box.getDY()) - width) / dbu
        nets[net.getName().replace("\\", "")] = {"clock": net.getSigType() == "CLOCK", "lengths": dict(lengths), "vias": dict(vias)}
    print(f"fit: {label}: {len(nets)} routed nets from {def_file}", flush=True)
    return nets, scales


# Total capacitance (pF) and the sum of resistors (ohm) of each net in a SPEF
def read_spef(spef_file):
    names = {}
    totals = {}
    net = None
    section = None
    with open(spef_file) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key, key).replace("\\", "")
                totals[net] = [float(cap) * c_scale, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = section = None
            elif line.startswith("*") and net is not None:
                section = None
            elif section == "res" and line.strip():
                totals[net][1] += float(line.split()[3]) * r_scale
            elif net is None and re.match(r"^\*\d+ ", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
    return totals


def least_squares(columns, rows, target):
    matrix = np.array([[row.get(column, 0.0) for column in columns] for row in rows])
    values, *_ = np.linalg.lstsq(matrix, np.array(target), rcond=None)
    return dict(zip(columns, values)), matrix @ values


def error_figures(fitted, measured):
    fitted = np.asarray(fitted)
    measured = np.asarray(measured)
    relative = (fitted - measured) / measured
    return {
        "rms": float(np.sqrt(np.mean(relative ** 2))),
        "weighted": float(np.sum(np.abs(fitted - measured)) / np.sum(measured)),
        "total": float(np.sum(fitted) / np.sum(measured) - 1),
    }


def fit_report(name, errors):
    return (f"{name} {errors['rms']:.1%} rms and {errors['weighted']:.1%} weighted by net,"
            f" {errors['total']:+.2%} in total")


def main(arguments):
    output = arguments[0]
    layouts = [argument.split(":") for argument in arguments[1:]]
    work = os.environ.get("FIT_WORK", os.path.join(os.path.dirname(os.path.abspath(output)), "fit_wire_rc"))
    os.makedirs(work, exist_ok=True)

    # Extract every layout and pair each net's wires with its parasitics and estimated lengths
    samples = []
    for label, def_file, lengths_dir, *extra_lefs in layouts:
        spef_file = os.path.join(work, label + ".spef")
        nets, scales = extract_layout(label, def_file, extra_lefs, spef_file)
        parasitics = read_spef(spef_file)
        unmatched = [name for name in nets if name not in parasitics]
        if unmatched:
            sys.exit(f"fit: {label}: {len(unmatched)} nets missing from the extraction, such as {unmatched[0]}")
        global_lengths = {}
        for layer in ROUTING_LAYERS:
            path = os.path.join(lengths_dir, f"global_{layer}.spef")
            if os.path.exists(path):
                for name, (length, _) in read_spef(path).items():
                    global_lengths.setdefault(name, {})[layer] = length
        placement_lengths = {name: length for name, (length, _) in
                             read_spef(os.path.join(lengths_dir, "placement.spef")).items()}
        paired = 0
        for name, net in nets.items():
            if sum(net["lengths"].values()) < SHORTEST_NET_UM or name not in global_lengths or name not in placement_lengths:
                continue
            capacitance, resistance = parasitics[name]
            samples.append(dict(net, layout=label, capacitance=capacitance, resistance=resistance,
                                global_lengths=global_lengths[name], placement_length=placement_lengths[name]))
            paired += 1
        print(f"fit: {label}: {paired} nets of {SHORTEST_NET_UM:g} um or more fitted", flush=True)

    layers = [layer for layer in ROUTING_LAYERS if sum(s["lengths"].get(layer, 0.0) for s in samples) > 0]
    cuts = [cut for cut in CUT_LAYERS if any(cut in s["vias"] for s in samples)]
    capacitance = np.array([s["capacitance"] for s in samples])
    resistance = np.array([s["resistance"] for s in samples])
    resistive = resistance > 0

    # Fit resistance per um of each layer and of each cut against the routed wires
    rows = [dict(s["lengths"], **{"via " + cut: count for cut, count in s["vias"].items()}) for s in samples]
    layer_r, fitted_r = least_squares(layers + ["via " + cut for cut in cuts], rows, resistance)
    r_error = error_figures(fitted_r[resistive], resistance[resistive])

    # Fit capacitance per um of each layer against the lengths that the global-route estimate measures
    # Against the routed lengths, the same fit read 15 to 30% more capacitance on global routes than
    # extraction on clock nets, whose routes start and end at gcell centres.
    layer_c, fitted_c = least_squares(layers, [s["global_lengths"] for s in samples], capacitance)
    c_error = error_figures(fitted_c, capacitance)
    routed_c, fitted_routed = least_squares(layers, [s["lengths"] for s in samples], capacitance)
    routed_error = error_figures(fitted_routed, capacitance)

    # Fit one value per um for placement estimates, signal and clock nets apart
    wire = {}
    for kind, clock in (("signal", False), ("clock", True)):
        chosen = np.array([s["clock"] == clock for s in samples])
        length = np.array([s["placement_length"] for s in samples])[chosen]
        wire[kind] = {
            "nets": int(chosen.sum()),
            "c": float(length @ capacitance[chosen] / (length @ length)),
            "r": float(length @ resistance[chosen] / (length @ length)),
        }
        wire[kind]["c_error"] = error_figures(wire[kind]["c"] * length, capacitance[chosen])

    for layer in layers:
        used = sum(s["global_lengths"].get(layer, 0.0) for s in samples)
        print(f"fit: {layer:10s} {layer_c[layer] * 1e3:7.4f} fF/um over {used:10.0f} um of global routes,"
              f" {routed_c[layer] * 1e3:7.4f} fF/um over routed wires, {layer_r[layer]:7.4f} ohm/um")
    for cut in cuts:
        used = sum(s["vias"].get(cut, 0) for s in samples)
        print(f"fit: {cut:10s} {layer_r['via ' + cut]:7.3f} ohm a via over {used} vias")
    for kind, clock in (("signal", False), ("clock", True)):
        chosen = [s for s in samples if s["clock"] == clock]
        routed = sum(sum(s["lengths"].values()) for s in chosen)
        estimated = sum(sum(s["global_lengths"].values()) for s in chosen)
        total = sum(s["capacitance"] for s in chosen)
        print(f"fit: {kind} nets {total / routed * 1e3:.4f} fF/um over routed wires,"
              f" {total / estimated * 1e3:.4f} fF/um over global routes {estimated / routed:.3f} times as long")
    for kind, values in wire.items():
        print(f"fit: {kind} wires {values['c'] * 1e3:.4f} fF/um {values['r']:.4f} ohm/um over {values['nets']} nets,"
              f" {fit_report('capacitance error', values['c_error'])}")
    by_layout = {}
    for label, *_ in layouts:
        chosen = np.array([s["layout"] == label for s in samples])
        by_layout[label] = error_figures(fitted_c[chosen], capacitance[chosen])
        print(f"fit: {label}: {fit_report('capacitance error on global routes', by_layout[label])}")
    print(f"fit: {fit_report('capacitance error on global routes', c_error)}")
    print(f"fit: {fit_report('capacitance error on routed wires', routed_error)}")
    print(f"fit: {fit_report('resistance error on routed wires', r_error)}")

    # Write each corner's commands in the timing units, kohm and pF per um
    with open(output, "w") as out:
        out.write("# Wire RC of each corner, fitted to the sign-off extraction\n")
        out.write(f"# Generated by flow/common/fit_wire_rc.py from {', '.join(label for label, *_ in layouts)}; do not edit.\n")
        out.write(f"# Fitted on {len(samples)} nets. Layer capacitance against global routes: {fit_report('error', c_error)};"
                  f" by layout " + ", ".join(f"{label} {errors['total']:+.2%}" for label, errors in by_layout.items()) + ".\n")
        out.write(f"# Layer and via resistance against routed wires: {fit_report('error', r_error)}.\n")
        out.write("# Wires for placement: " + "; ".join(f"{kind} {fit_report('error', values['c_error'])}"
                                                     for kind, values in wire.items()) + ".\n")
        for corner, scale in scales.items():
            out.write(f"\nproc wire_rc_{corner} {{args}} {{\n")
            for layer in layers:
                out.write(f"  set_layer_rc -layer {layer} -resistance {max(layer_r[layer], 0.0) * 1e-3:.5e}"
                          f" -capacitance {max(layer_c[layer], 0.0) * scale:.5e} {{*}}$args\n")
            for cut in cuts:
                out.write(f"  set_layer_rc -via {cut} -resistance {max(layer_r['via ' + cut], 0.0) * 1e-3:.5e} {{*}}$args\n")
            for kind, values in wire.items():
                out.write(f"  set_wire_rc -{kind} -resistance {values['r'] * 1e-3:.5e}"
                          f" -capacitance {values['c'] * scale:.5e} {{*}}$args\n")
            out.write("}\n")
    print(f"fit: wrote {output}")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if "--" in arguments:
        arguments = arguments[arguments.index("--") + 1:]
    if len(arguments) < 2:
        sys.exit("usage: openroad -python -exit fit_wire_rc.py -- OUT.tcl LABEL:DEF:LENGTHS_DIR[:LEF...] ...")
    main(arguments)
