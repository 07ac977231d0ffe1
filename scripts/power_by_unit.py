#!/usr/bin/env python3
"""Power by unit"""

import argparse
import collections
import re
import sys

# Units whose copies are summed as one row
COPIES = [
    (re.compile(r"g_lane\[\d+\]"), "g_lane[*]"),
    (re.compile(r"g_edge\[\d+\]"), "g_edge[*]"),
    (re.compile(r"u_coef\d"), "u_coef*"),
    (re.compile(r"u_hist\d"), "u_hist*"),
]


def unit_of(instance, depth):
    parts = instance.replace("\\", "").split("/")[:-1]
    if not parts:
        return "(chip top: clock tree, repair buffers, pads)"
    unit = "/".join(parts[:depth])
    for pattern, name in COPIES:
        unit = pattern.sub(name, unit)
    return unit


def kind_of(cell):
    if cell.startswith("RM_"):
        return "macro"
    if "IOPad" in cell:
        return "pad"
    if "lgcp" in cell:
        return "clock gate"
    if re.match(r"sg13g2_s?dfr|sg13g2_dll", cell):
        return "flop"
    return "other cell"


def read_instances(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"power_by_unit: {path} has columns {header}, expected {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                sys.exit(f"power_by_unit: {path}:{number}: {len(fields)} fields")
            yield fields[0], fields[1], float(fields[5])


def main():
    parser = argparse.ArgumentParser(description="Sum sign-off's per-instance power by unit and by kind of cell")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels that name a unit")
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()

    # Sum the table
    units = collections.Counter()
    flops = collections.Counter()
    kinds = collections.Counter()
    total = 0.0
    for instance, cell, watts in read_instances(args.instances):
        unit = unit_of(instance, args.depth)
        kind = kind_of(cell)
        units[unit] += watts
        kinds[kind] += watts
        if kind == "flop":
            flops[unit] += 1
        total += watts
    if total <= 0.0:
        sys.exit(f"power_by_unit: {args.instances} holds no power")

    # Print both tables
    print(f"Total {total * 1e3:.2f} mW")
    print(f"{'mW':>8} {'share':>6}  kind")
    for kind, watts in kinds.most_common():
        print(f"{watts * 1e3:8.3f} {100 * watts / total:5.1f}%  {kind}")
    print(f"{'mW':>8} {'share':>6} {'flops':>6}  unit")
    for unit, watts in units.most_common(args.rows):
        print(f"{watts * 1e3:8.3f} {100 * watts / total:5.1f}% {flops[unit]:6d}  {unit}")


if __name__ == "__main__":
    main()
