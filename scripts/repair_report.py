#!/usr/bin/env python3
"""Cells resized and added by the layout's repair"""

import argparse
import collections
import re
import sys

from power_by_unit import read_instances, unit_of

INSTANCE = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
ADDED = [
    ("hold buffer", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|cts|delaybuf|memory_clock)")),
    ("setup repair", re.compile(r"^(rebuffer|split|clone|gate_clone|place)\d+")),
    ("slew, load and fanout repair", re.compile(r"^(load_slew|fanout|max_length|wire)\d+")),
    ("input delay chain", re.compile(r"^(test_input_delay|reset_input)")),
    ("slew, load and fanout repair", re.compile(r"^max_cap\d+")),
    ("setup repair", re.compile(r"^remap\d+")),
    ("scan enable tree", re.compile(r"^scan_en_buffer")),
    ("antenna diode", re.compile(r"^(ANTENNA|memory_diode)")),
    ("tap, fill and tie", re.compile(r"^(TAP|FILLER|PHY|tie|TIE)|_tie(hi|lo)$")),
]
SIZE = re.compile(r"^(sg13g2_\w+?)_(\d+)$")
SCAN = re.compile(r"^sg13g2_s(dfr\w+)$")


def read_netlist(path):
    """Instance name to cell, from a flat netlist."""
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        sys.exit(f"repair_report: no cell instance found in {path}")
    return cells


def added_kind(name, cell):
    for kind, pattern in ADDED:
        if pattern.search(name) or (kind == "tap, fill and tie" and pattern.search(cell)):
            return kind
    return "other added cell"


def resize_kind(before, after):
    scan = SCAN.match(after)
    if scan and before == f"sg13g2_{scan.group(1)}":
        return "scan flop, as synthesized"
    prefix = "scan flop, " if scan else ""
    if scan:
        after = f"sg13g2_{scan.group(1)}"
    old, new = SIZE.match(before), SIZE.match(after)
    if old and new and old.group(1) == new.group(1):
        return prefix + ("upsized" if int(new.group(2)) > int(old.group(2)) else "downsized")
    return prefix + "swapped for another function"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synthesized", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist of the layout")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()

    # Read both netlists and the power of every instance
    before = read_netlist(args.synthesized)
    after = read_netlist(args.final)
    power = {instance.replace("\\", ""): (cell, watts) for instance, cell, watts in read_instances(args.instances)}
    missing = [name for name in after if name not in power and not name.startswith(("FILLER", "TAP", "PHY"))]
    if len(missing) > 0.001 * len(after):
        sys.exit(f"repair_report: {len(missing)} instances of the final netlist have no power, e.g. {missing[:3]}")
    total = sum(watts for _, watts in power.values())

    # Classify every final instance
    groups = collections.defaultdict(lambda: [0, 0.0])
    resized_units = collections.defaultdict(lambda: [0, 0.0])
    changes = collections.Counter()
    for name, cell in after.items():
        watts = power.get(name, (cell, 0.0))[1]
        if name in before:
            kind = "kept as synthesized" if before[name] == cell else resize_kind(before[name], cell)
            if kind.endswith(("upsized", "downsized", "another function")):
                changes[(before[name], cell)] += 1
                resized_units[unit_of(name, 3)][0] += 1
                resized_units[unit_of(name, 3)][1] += watts
        else:
            kind = added_kind(name, cell)
        groups[kind][0] += 1
        groups[kind][1] += watts
    removed = [name for name in before if name not in after]

    # Print the tables
    print(f"Total {total * 1e3:.2f} mW over {len(after)} instances; {len(removed)} synthesized instances removed")
    print(f"{'cells':>7} {'mW':>8} {'share':>6}  kind")
    for kind, (count, watts) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{count:7d} {watts * 1e3:8.3f} {100 * watts / total:5.1f}%  {kind}")
    print(f"{'cells':>7} {'mW':>8}  resized cells by unit")
    for unit, (count, watts) in sorted(resized_units.items(), key=lambda item: -item[1][1])[:args.rows]:
        print(f"{count:7d} {watts * 1e3:8.3f}  {unit}")
    print(f"{'cells':>7}  most common resizes")
    for (old, new), count in changes.most_common(args.rows):
        print(f"{count:7d}  {old} -> {new}")


if __name__ == "__main__":
    main()
