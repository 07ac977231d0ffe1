#!/usr/bin/env python3
"""Grid elements per layer"""

import argparse
import collections
import csv
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import current_density as density  # noqa: E402

KINDS = ["judged", "pad or macro", "row cell", "no shape"]


def layer_of(row, order, by_name):
    """Metal layer of a wire element, or the cut layer that a via element crosses."""
    if row[0] == row[3]:
        return row[0]
    low, high = sorted((order.index(row[0]), order.index(row[3])))
    cuts = [name for name in order[low + 1:high] if by_name[name]["type"] == "CUT"]
    if len(cuts) != 1:
        density.fail(f"{row[0]} and {row[3]} are not joined by one cut layer")
    return cuts[0]


def sort_element(row, layer, shapes):
    """Kind of one element as the current-density check takes it, its via, and whether node 1 lies outside."""
    metal, cuts, outlines, cell_metal = shapes
    x0, y0, x1, y1 = (float(row[index]) for index in (1, 2, 4, 5))

    # Match a wire piece or a via
    if row[0] == row[3]:
        if density.segment_width(metal, layer, x0, y0, x1, y1):
            return "judged", None, False
    else:
        found = (cuts.near(layer, x0, y0, x0, y0) or cuts.near(layer, x1, y1, x1, y1)
                 or cuts.near(layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if found:
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            rect, via = min(found, key=lambda entry: math.dist(entry[1][3], middle))
            return "judged", id(via), False

    # Leave the cells' own metal out, as the check does
    if outlines.near("cell", x0, y0, x0, y0):
        return "pad or macro", None, not outlines.near("cell", x1, y1, x1, y1)
    if row[0] == row[3] == "Metal1" and cell_metal.near("Metal1", x0, y0, x0, y0) \
            and cell_metal.near("Metal1", x1, y1, x1, y1):
        return "row cell", None, False
    return "no shape", None, False


def count_net(net_name, path, layout):
    """Print the elements of one current file per layer and kind, and give the number of misses."""
    layers, components, vias, nets, macros = layout
    by_name = {layer["name"]: layer for layer in layers}
    order = [layer["name"] for layer in layers]
    metal_layers = {layer["name"] for layer in layers if layer["type"] == "ROUTING"}
    if net_name not in nets:
        density.fail(f"{path}: no special net {net_name} in the layout")
    metal, cuts, outlines, cell_metal, _ = density.net_shapes(net_name, nets, components, vias, macros, metal_layers)
    shapes = (metal, cuts, outlines, cell_metal)

    # Sort every element of the file
    counts = collections.defaultdict(collections.Counter)
    largest = collections.defaultdict(float)
    via_ids, wire_pieces, half_outside, carrying = set(), 0, [], []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or len(header) != 7:
            density.fail(f"{path}: header {header}, expected two nodes and a current")
        for number, row in enumerate(rows, 2):
            if len(row) != 7 or row[0] not in by_name or row[3] not in by_name:
                density.fail(f"{path}:{number}: cannot read {row}")
            layer = layer_of(row, order, by_name)
            milliamperes = abs(float(row[6])) * 1000.0
            kind, via, outside = sort_element(row, layer, shapes)
            counts[layer]["listed"] += 1
            counts[layer][kind] += 1
            if kind == "judged":
                if via is None:
                    wire_pieces += 1
                else:
                    via_ids.add(via)
                continue
            largest[layer] = max(largest[layer], milliamperes)
            if outside:
                half_outside.append((milliamperes, number, row))
            if kind == "no shape" and milliamperes > density.NOISE_MILLIAMPERES:
                carrying.append((milliamperes, number, row))

    # Report per layer
    listed = sum(counts[layer]["listed"] for layer in counts)
    print(f"{net_name}: {listed} elements in {path}")
    print(f"      {'layer':10} {'listed':>8} " + " ".join(f"{kind:>12}" for kind in KINDS) + f" {'left out, largest mA':>21}")
    for layer in order:
        if layer in counts:
            row_counts = counts[layer]
            print(f"      {layer:10} {row_counts['listed']:8} " + " ".join(f"{row_counts[kind]:12}" for kind in KINDS)
                  + f" {largest[layer]:21.4g}")
    totals = {kind: sum(counts[layer][kind] for layer in counts) for kind in KINDS}
    print(f"      {'all':10} {listed:8} " + " ".join(f"{totals[kind]:12}" for kind in KINDS))
    print(f"{net_name}: {totals['judged']} elements judged as {wire_pieces} wire pieces and {len(via_ids)} vias, "
          f"{wire_pieces + len(via_ids)} in the check's count", flush=True)

    # Name the elements that the check would pass over
    misses = 0
    if half_outside:
        milliamperes, number, row = max(half_outside)
        print(f"FAIL  {net_name}: {len(half_outside)} elements are taken as a pad's or macro's own metal with their "
              f"second node outside every outline, largest {milliamperes:.3g} mA at line {number}: {','.join(row)}")
        misses += len(half_outside)
    if carrying:
        milliamperes, number, row = max(carrying)
        print(f"FAIL  {net_name}: {len(carrying)} elements with current lie on no shape of the net, "
              f"largest {milliamperes:.3g} mA at line {number}: {','.join(row)}")
        misses += len(carrying)
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("currents", nargs="+", help="NET=FILE, or FILE named NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="layout the currents were solved on")
    parser.add_argument("--tech-lef", type=Path, help="default: the flow's TECH_LEF")
    parser.add_argument("--lef", nargs="*", type=Path, help="cell and macro LEFs; default: the flow's")
    args = parser.parse_args()

    # Read the layout
    tech_lef, lefs = (args.tech_lef, args.lef) if args.tech_lef and args.lef is not None else density.flow_files()
    for path in [tech_lef, *lefs, args.def_file]:
        if not Path(path).is_file():
            density.fail(f"missing file {path}")
    layers, tech_vias = density.read_tech(tech_lef)
    macros = density.read_macros(lefs)
    print(f"Reading {args.def_file}", flush=True)
    components, vias, nets = density.read_def(args.def_file, tech_vias)
    layout = (layers, components, vias, nets, macros)

    # Count each net
    misses = 0
    for entry in args.currents:
        net_name, _, path = entry.rpartition("=")
        path = Path(path)
        if not path.is_file():
            density.fail(f"missing file {path}")
        misses += count_net(net_name or path.name.split(".")[0], path, layout)
    if misses:
        density.fail(f"{misses} elements that the current-density check would not judge")
    print("PASS  every element with current is judged or lies in a cell's own metal")


if __name__ == "__main__":
    main()
