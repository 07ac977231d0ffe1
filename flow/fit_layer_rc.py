#!/usr/bin/env python3
"""Layer resistance and capacitance for the flow's wire estimates."""

import argparse
import re
import sys
from collections import defaultdict

import numpy

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUT_LAYERS = ["Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def read_lef(path):
    """Sheet resistance and width of each routing layer, resistance of each cut."""
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[0] == "WIDTH" and len(words) == 3:
            layers[name]["width"] = float(words[1])
        elif name and words[0] == "RESISTANCE":
            if words[1] == "RPERSQ":
                layers[name]["sheet"] = float(words[2])
            else:
                layers[name]["cut"] = float(words[1])
    return layers


def read_def(path):
    """Routed length on each layer, and whether the net is a clock, for every net."""
    units = 1000
    nets = {}
    inside = False
    name = None
    layer = None
    point = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        if words[0] == "NETS":
            inside = True
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
            break
        if words[0] == "-":
            name = words[1]
            nets[name] = {"length": defaultdict(float), "vias": defaultdict(int), "clock": False}
            continue
        if name is None:
            continue
        if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            nets[name]["clock"] = True
        for keyword in ("ROUTED", "NEW", "FIXED"):
            if keyword in words:
                position = words.index(keyword)
                layer = words[position + 1]
                point = None
                rest = " ".join(words[position + 2:])
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z]\w*)", rest):
                    if match.group(3):
                        if match.group(3) in ("RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                            break
                        via = match.group(3).lower()
                        found = re.match(r"via(\d)", via)
                        if found:
                            nets[name]["vias"]["Via" + found.group(1)] += 1
                        continue
                    x = match.group(1)
                    y = match.group(2)
                    if point is None:
                        point = (float(x), float(y))
                        continue
                    new = (point[0] if x == "*" else float(x), point[1] if y == "*" else float(y))
                    nets[name]["length"][layer] += (abs(new[0] - point[0]) + abs(new[1] - point[1])) / units
                    point = new
        if line.rstrip().endswith(";"):
            name = None
    return nets


def read_spef(path):
    """Total capacitance and the sum of resistances of every net."""
    names = {}
    nets = {}
    section = None
    name = None
    cap_unit = 1.0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "*C_UNIT":
            cap_unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2]]
            continue
        if words[0] == "*NAME_MAP":
            section = "map"
            continue
        if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1]
            continue
        if words[0] == "*D_NET":
            name = names.get(words[1], words[1]).replace("\\", "")
            nets[name] = [float(words[2]) * cap_unit, 0.0]
            section = None
        elif words[0] == "*RES":
            section = "res"
        elif words[0] in ("*CAP", "*CONN"):
            section = words[0]
        elif words[0] == "*END":
            section = None
            name = None
        elif section == "res" and name and len(words) >= 4:
            nets[name][1] += float(words[3])
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="sign-off's extraction of the same layout, typical corner")
    parser.add_argument("--scale", nargs="*", default=["slow=1.12", "fast=0.88"],
                        help="capacitance scale of each flow corner")
    parser.add_argument("--source", default="", help="the layout named in the file's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout and its extraction
    lef = read_lef(args.lef)
    print(f"fit_layer_rc: reading {args.def_file}", flush=True)
    routed = read_def(args.def_file)
    print(f"fit_layer_rc: reading {args.spef}", flush=True)
    extracted = read_spef(args.spef)
    common = [name for name in routed if name.replace("\\", "") in extracted and sum(routed[name]["length"].values()) > 0]
    if len(common) < 1000:
        sys.exit(f"fit_layer_rc: only {len(common)} routed nets found in the extraction")
    print(f"fit_layer_rc: {len(common)} routed nets in both files", flush=True)

    # Fit capacitance per length on each routing layer
    lengths = numpy.array([[routed[name]["length"].get(layer, 0.0) for layer in ROUTING_LAYERS] for name in common])
    capacitance = numpy.array([extracted[name.replace("\\", "")][0] for name in common])
    used = lengths.sum(axis=0) > 0
    solution, _, _, _ = numpy.linalg.lstsq(lengths[:, used], capacitance, rcond=None)
    per_layer = dict(zip([layer for layer, flag in zip(ROUTING_LAYERS, used) if flag], solution))
    fitted = lengths[:, used] @ solution
    error = numpy.abs(fitted - capacitance).sum() / capacitance.sum()
    print(f"fit_layer_rc: capacitance fitted with a mean error of {100 * error:.1f}% of the total", flush=True)
    unrouted_like = "Metal2"
    for layer in ROUTING_LAYERS:
        if layer not in per_layer:
            print(f"fit_layer_rc: {layer} carries no routed wire and takes {unrouted_like}'s capacitance", flush=True)
    for layer, value in per_layer.items():
        if value <= 0:
            sys.exit(f"fit_layer_rc: {layer} fitted to {value:.3g} pF/um")

    # Average signal and clock wires
    averages = {}
    for kind, clock in (("signal", False), ("clock", True)):
        chosen = [name for name in common if routed[name]["clock"] == clock]
        length = sum(sum(routed[name]["length"].values()) for name in chosen)
        averages[kind] = (sum(extracted[name.replace("\\", "")][1] for name in chosen) / length,
                          sum(extracted[name.replace("\\", "")][0] for name in chosen) / length, len(chosen), length)
        print(f"fit_layer_rc: {kind} nets {len(chosen)}, {length:.0f} um, "
              f"{averages[kind][0]:.4f} ohm/um, {1e3 * averages[kind][1]:.4f} fF/um", flush=True)

    # Write the estimates for each corner
    lines = [
        "# Wire resistance and capacitance for estimates",
        f"# Generated by flow/fit_layer_rc.py from {args.source}: do not edit.",
        "# Resistance is the technology LEF's, capacitance the fit to sign-off's typical extraction,",
        "# scaled as sign-off scales it at each corner. Units are kilohm and picofarad per micron.",
        "# A layer without routed wires takes Metal2's capacitance.",
        "",
    ]
    # Resistance is the same at every corner and also goes into the database, which extraction
    # takes the cuts' resistance from
    lines.append("# Every corner, typical capacitance")
    for layer in ROUTING_LAYERS:
        resistance = lef[layer]["sheet"] / lef[layer]["width"] / 1e3
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6g} "
                     f"-capacitance {per_layer.get(layer, per_layer[unrouted_like]):.6g}")
    for layer in CUT_LAYERS:
        lines.append(f"set_layer_rc -via {layer} -resistance {lef[layer]['cut'] / 1e3:.6g}")
    lines.append("")
    for item in args.scale:
        corner, scale = item.split("=")
        scale = float(scale)
        lines.append(f"# Corner {corner}, capacitance times {scale}")
        for layer in ROUTING_LAYERS:
            resistance = lef[layer]["sheet"] / lef[layer]["width"] / 1e3
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {resistance:.6g} "
                         f"-capacitance {scale * per_layer.get(layer, per_layer[unrouted_like]):.6g}")
        for kind in ("signal", "clock"):
            resistance, cap, _, _ = averages[kind]
            lines.append(f"set_wire_rc -corner {corner} -{kind} -resistance {resistance / 1e3:.6g} "
                         f"-capacitance {scale * cap:.6g}")
        lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"fit_layer_rc: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
