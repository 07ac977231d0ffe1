#!/usr/bin/env python3
"""Power grid current density"""

import argparse
import collections
import csv
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL = 20.0
TOLERANCE = 0.002
# The solver leaves currents of 1e-15 mA and less on wires that join nothing, such as bond pad stubs.
NOISE_MILLIAMPERES = 1e-6


def fail(message):
    print("FAIL  " + message, flush=True)
    sys.exit(1)


def flow_files():
    """Technology and cell LEFs from the flow's settings."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the flow's LEFs cannot be found; give --tech-lef and --lef")
    names = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"]
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
               "DESIGN_CONFIG=" + str(ROOT / "flow/config.mk"), "WORK_HOME=/tmp"] + ["print-" + name for name in names]
    output = subprocess.run(command, capture_output=True, text=True).stdout
    settings = dict(line.split(": ", 1) for line in output.splitlines() if ": " in line)
    if any(not settings.get(name, "").strip() for name in names):
        fail("the flow does not give " + " ".join(names))
    return settings["TECH_LEF"].strip(), [settings["SC_LEF"].strip()] + settings["ADDITIONAL_LEFS"].split()


def statements(text):
    """LEF or DEF text as statements ending in ';', comments removed."""
    text = re.sub(r"#[^\n]*", "", text)
    return [statement.split() for statement in text.split(";")]


def read_tech(path):
    """Layers in order, their kind and DC current density, and the fixed vias."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        layer = {"name": name, "type": kind.group(1) if kind else None, "average": None, "widths": None, "entries": None}
        single = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([-+.\deE]+)\s*;", body)
        table = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s*(WIDTH|CUTAREA)\s+([^;]*);\s*TABLEENTRIES\s+([^;]*);", body)
        if single:
            layer["average"] = float(single.group(1))
        elif table:
            layer["table"] = table.group(1)
            layer["widths"] = [float(value) for value in table.group(2).split()]
            layer["entries"] = [float(value) for value in table.group(3).split()]
        elif "DCCURRENTDENSITY" in body:
            fail(f"{path}: layer {name}: cannot read its DCCURRENTDENSITY")
        layers.append(layer)
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n;]*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        shapes, layer = [], None
        for words in statements(match.group(2)):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                numbers = [float(value) for value in words[1:5]]
                shapes.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                               max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
        vias[match.group(1)] = shapes
    if not layers:
        fail(f"{path}: no layers")
    return layers, vias


def read_macros(paths):
    """Pin shapes and size of every macro in the LEFs."""
    macros = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        # A macro runs from a line 'MACRO name' to the line 'END name'. The property
        # definitions' 'MACRO name TYPE ;' lines start none.
        blocks, name, body = [], None, []
        for line in text.splitlines():
            words = line.split()
            if name is None and len(words) == 2 and words[0] == "MACRO":
                name, body = words[1], []
            elif name is not None and words == ["END", name]:
                blocks.append((name, "\n".join(body) + "\n"))
                name = None
            elif name is not None:
                body.append(line)
        if name is not None:
            fail(f"{path}: macro {name} has no END")
        for name, body in blocks:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                shapes, layer = [], None
                for words in statements(pin.group(2)):
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        numbers = [float(value) for value in words[1:5]]
                        shapes.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                pins[pin.group(1)] = shapes
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), "pins": pins}
    return macros


def place(rect, origin, orient, size):
    """A macro's rectangle in die coordinates, for the DEF orientations."""
    x0, y0, x1, y1 = rect
    width, height = size
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (height - y, width - x)
        elif orient == "FE":
            point = (y, x)
        else:
            fail(f"unknown orientation {orient}")
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def generated_via(words, units):
    """Rectangles of a DEF via made from a via rule."""
    fields = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            values = []
            index += 2
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            fields[key] = values
        else:
            index += 1
    if "RECT" in fields or "POLYGON" in fields:
        return None
    bottom, cut, top = fields["LAYERS"]
    cut_x, cut_y = (int(value) / units for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) / units for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) / units for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) / units for value in fields.get("ORIGIN", ["0", "0"]))
    offset = [int(value) / units for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    if "PATTERN" in fields:
        fail("a DEF via with a cut PATTERN is not read")
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - array_x / 2, origin_y - array_y / 2
    shapes = [(bottom, left - bottom_x + offset[0], low - bottom_y + offset[1],
               left + array_x + bottom_x + offset[0], low + array_y + bottom_y + offset[1]),
              (top, left - top_x + offset[2], low - top_y + offset[3],
               left + array_x + top_x + offset[2], low + array_y + top_y + offset[3])]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, x, y, x + cut_x, y + cut_y))
    return shapes


def read_def(path, tech_vias):
    """Components, vias and the special wiring of every supply net."""
    text = Path(path).read_text()
    units_match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units_match:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(units_match.group(1))

    # Read the via definitions
    vias = {name: shapes for name, shapes in tech_vias.items()}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        shapes = generated_via(words[2:], units)
        if shapes is None:
            shapes = []
            for layer, *numbers in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                x0, y0, x1, y1 = (int(value) / units for value in numbers)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        vias[words[1]] = shapes

    # Read the placed components
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if len(words) < 3:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if placed:
            components[words[1]] = (words[2], (int(placed.group(1)) / units, int(placed.group(2)) / units), placed.group(3))

    # Read the special nets
    nets = {}
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no SPECIALNETS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        net = {"wires": [], "vias": [], "pins": [], "rects": []}
        nets[words[1]] = net
        head = statement.split("+", 1)[0]
        net["pins"] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer, *numbers in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            x0, y0, x1, y1 = (int(value) / units for value in numbers)
            net["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        for route in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
            tokens = route.split()
            if not tokens or tokens[0] == "+":
                continue
            layer, width = tokens[0], int(tokens[1]) / units
            points, index, last = [], 2, None
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = last[0] if x == "*" else int(x) / units
                    y = last[1] if y == "*" else int(y) / units
                    last = (x, y)
                    points.append(last)
                    index = tokens.index(")", index) + 1
                elif token == "+":
                    index += 3 if tokens[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
                elif token in vias:
                    if last is None:
                        fail(f"{path}: via {token} before any point")
                    net["vias"].append((token, last))
                    index += 1
                elif token in ("DO", "BY", "STEP"):
                    fail(f"{path}: via arrays (DO BY STEP) are not read")
                elif re.fullmatch(r"[A-Za-z_]\w*", token) and not token.isdigit() and tokens[index - 1] == ")":
                    fail(f"{path}: via {token} is not defined")
                else:
                    index += 1
            for start, end in zip(points, points[1:]):
                net["wires"].append((layer, width, start, end))
    return components, vias, nets


class Shapes:
    """Rectangles by layer, found by point or by segment through a coarse grid."""

    def __init__(self):
        self.grid = collections.defaultdict(list)

    def add(self, layer, rect, item):
        for cx in range(int(math.floor(rect[0] / CELL)), int(math.floor(rect[2] / CELL)) + 1):
            for cy in range(int(math.floor(rect[1] / CELL)), int(math.floor(rect[3] / CELL)) + 1):
                self.grid[layer, cx, cy].append((rect, item))

    def near(self, layer, x0, y0, x1, y1):
        found = {}
        for cx in range(int(math.floor(min(x0, x1) / CELL)), int(math.floor(max(x0, x1) / CELL)) + 1):
            for cy in range(int(math.floor(min(y0, y1) / CELL)), int(math.floor(max(y0, y1) / CELL)) + 1):
                for rect, item in self.grid.get((layer, cx, cy), []):
                    if (rect[0] - TOLERANCE <= max(x0, x1) and min(x0, x1) <= rect[2] + TOLERANCE
                            and rect[1] - TOLERANCE <= max(y0, y1) and min(y0, y1) <= rect[3] + TOLERANCE):
                        found[id(item)] = (rect, item)
        return list(found.values())


def net_shapes(name, nets, components, vias, macros, metal_layers):
    """Metal of one net (wires, via metal, pins), its vias, and the outlines of the pads and macros it feeds."""
    net = nets[name]
    metal, cuts, outlines, cell_metal = Shapes(), Shapes(), Shapes(), Shapes()
    row_cells = set()
    for layer, width, (x0, y0), (x1, y1) in net["wires"]:
        half = width / 2
        rect = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        metal.add(layer, rect, ["wire", width])
    for layer, *rect in net["rects"]:
        metal.add(layer, tuple(rect), ["rect", min(rect[2] - rect[0], rect[3] - rect[1])])
    for via, (x, y) in net["vias"]:
        shapes = vias[via]
        cut_shapes = [shape for shape in shapes if shape[0] not in metal_layers]
        if not cut_shapes:
            fail(f"via {via} has no cut")
        for layer, x0, y0, x1, y1 in shapes:
            if layer in metal_layers:
                metal.add(layer, (x + x0, y + y0, x + x1, y + y1), ["via metal", min(x1 - x0, y1 - y0)])
        box = (x + min(s[1] for s in cut_shapes), y + min(s[2] for s in cut_shapes),
               x + max(s[3] for s in cut_shapes), y + max(s[4] for s in cut_shapes))
        one = cut_shapes[0]
        cuts.add(cut_shapes[0][0], box, [via, len(cut_shapes), (one[3] - one[1]) * (one[4] - one[2]), (x, y), 0.0, False])

    # Add the supply pins of the pads and macros that the net names
    pin_count = 0
    for instance, pin in net["pins"]:
        if instance == "PIN":
            continue
        for component in (components if instance == "*" else [instance] if instance in components else []):
            master, origin, orient = components[component]
            is_standard_cell = master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler"))
            if is_standard_cell and master in macros:
                # A row cell's own supply metal reaches into the cell from the rail, in fill
                # cells too, which name no supply pin. Each of the net's pin patterns
                # ('* VDD', '* vdd', ...) names every cell, which is taken once.
                if component not in row_cells:
                    row_cells.add(component)
                    cell_metal.add("Metal1", place((0.0, 0.0, *macros[master]["size"]), origin, orient,
                                                   macros[master]["size"]), ["standard cell"])
                continue
            shapes = macros.get(master, {}).get("pins", {}).get(pin)
            if not shapes:
                continue
            outlines.add("cell", place((0.0, 0.0, *macros[master]["size"]), origin, orient, macros[master]["size"]),
                         [f"{master} {component}"])
            for layer, *rect in shapes:
                placed = place(rect, origin, orient, macros[master]["size"])
                metal.add(layer, placed, ["pin of " + master, min(placed[2] - placed[0], placed[3] - placed[1])])
                pin_count += 1
    return metal, cuts, outlines, cell_metal, pin_count


def segment_width(metal, layer, x0, y0, x1, y1):
    """Narrowest metal along a straight segment, or None where the segment leaves the net's shapes."""
    horizontal = abs(y1 - y0) <= TOLERANCE
    if not horizontal and abs(x1 - x0) > TOLERANCE:
        # The grid analysis also joins two nodes inside one wide shape across both axes:
        # the element then lies in that shape, and takes its width
        inside = [item for rect, item in metal.near(layer, x0, y0, x1, y1)
                  if all(rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE
                         for x, y in ((x0, y0), (x1, y1)))]
        return max(inside, key=lambda item: item[1]) if inside else None
    start, end = sorted((x0, x1) if horizontal else (y0, y1))
    pieces = []
    for rect, item in metal.near(layer, x0, y0, x1, y1):
        across = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
        at = y0 if horizontal else x0
        if not across[0] - TOLERANCE <= at <= across[1] + TOLERANCE:
            continue
        along = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])
        pieces.append((max(along[0], start), min(along[1], end), item))

    # Walk the segment, taking the widest shape at each stretch
    points = sorted({start, end} | {p for low, high, _ in pieces for p in (low, high) if start < p < end})
    narrowest = None
    for low, high in zip(points, points[1:] or points):
        middle = (low + high) / 2
        covering = [item for a, b, item in pieces if a - TOLERANCE <= middle <= b + TOLERANCE]
        if not covering:
            return None
        widest = max(covering, key=lambda item: item[1])
        if narrowest is None or widest[1] < narrowest[1]:
            narrowest = widest
    return narrowest


def metal_limit(layer, width):
    """mA that a wire of this width may carry."""
    if layer["widths"]:
        allowed = [entry for limit, entry in zip(layer["widths"], layer["entries"]) if limit <= width + 1e-9]
        density = allowed[-1] if allowed else layer["entries"][0]
    else:
        density = layer["average"]
    return density * width


def cut_limit(layer, cut_area):
    """mA that one cut may carry."""
    if layer["widths"]:
        allowed = [entry for limit, entry in zip(layer["widths"], layer["entries"]) if limit <= cut_area + 1e-9]
        return allowed[-1] if allowed else layer["entries"][0]
    return layer["average"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("currents", nargs="+", help="NET=FILE, or FILE named NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="layout the currents were solved on")
    parser.add_argument("--tech-lef", type=Path, help="default: the flow's TECH_LEF")
    parser.add_argument("--lef", nargs="*", type=Path, help="cell and macro LEFs; default: the flow's")
    parser.add_argument("--worst", type=int, default=10, help="elements to list")
    parser.add_argument("--self-test", action="store_true", help="also judge the currents scaled past the limit, and pass only if that fails")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scripts/current_density", help="folder for the self-test's copies")
    args = parser.parse_args()

    # Read the limits
    tech_lef, lefs = (args.tech_lef, args.lef) if args.tech_lef and args.lef is not None else flow_files()
    for path in [tech_lef, *lefs, args.def_file]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    layers, tech_vias = read_tech(tech_lef)
    print(f"DC current limits from {tech_lef}:", flush=True)
    for layer in layers:
        if layer["type"] not in ("ROUTING", "CUT"):
            continue
        unit = "mA/um" if layer["type"] == "ROUTING" else "mA/cut"
        if layer["average"] is not None:
            print(f"      {layer['name']:10} {layer['average']:g} {unit}")
        elif layer["widths"]:
            print(f"      {layer['name']:10} {layer['entries']} {unit} over {layer['table'].lower()} {layer['widths']}")
        else:
            print(f"      {layer['name']:10} none given")

    macros = read_macros(lefs)
    print(f"Reading {args.def_file}", flush=True)
    components, vias, nets = read_def(args.def_file, tech_vias)
    layout = (layers, components, vias, nets, macros)
    currents = []
    for entry in args.currents:
        net_name, _, path = entry.rpartition("=")
        path = Path(path)
        currents.append((net_name or path.name.split(".")[0], path))
    failures, judged = judge(currents, layout, args.worst)
    if args.self_test:
        self_test(currents, layout, judged, args.work)
        return
    if failures:
        fail(f"{failures} elements over their DC current limit or on no shape")
    print(f"PASS  every wire segment and via within its DC current limit, worst {100 * judged[0][0]:.1f}%")


def self_test(currents, layout, judged, work):
    """Scale the currents so that the worst element carries 1.5 times its limit, and expect the check to fail."""
    factor = 1.5 / judged[0][0]
    work.mkdir(parents=True, exist_ok=True)
    scaled = []
    for net_name, path in currents:
        copy = work / f"{net_name}.scaled.current.csv"
        with open(path) as source, open(copy, "w", newline="") as target:
            rows = csv.reader(source)
            writer = csv.writer(target)
            writer.writerow(next(rows))
            for row in rows:
                writer.writerow(row[:6] + [f"{float(row[6]) * factor:.6e}"])
        scaled.append((net_name, copy))
    print(f"Self-test: every current times {factor:.3g}, in {work}", flush=True)
    failures, rejudged = judge(scaled, layout, 3)
    if not failures or abs(rejudged[0][0] - 1.5) >= 0.01:
        fail(f"self-test: {failures} elements over their limit, the worst at {100 * rejudged[0][0]:.1f}%, expected 150%")
    print(f"Self-test: {failures} elements over their limit, the worst at {100 * rejudged[0][0]:.1f}%, as expected")

    # Lead 50 mA out of a pad on a wire that the layout does not have
    net_name, path = currents[0]
    with open(path) as source:
        rows = list(csv.reader(source))
    pad_rows = [row for row in rows[1:] if row[0] == row[3] == "TopMetal2"]
    if not pad_rows:
        fail(f"self-test: {path} has no TopMetal2 element")
    start = max(pad_rows, key=lambda row: abs(float(row[6])))
    stray = [start[0], start[1], start[2], start[0], f"{float(start[1]) - 166:.4f}", f"{float(start[2]) + 600:.4f}",
             "5.000000e-02"]
    copy = work / f"{net_name}.stray.current.csv"
    with open(copy, "w", newline="") as target:
        csv.writer(target).writerows(rows + [stray])
    print(f"Self-test: 50 mA from the pad pin at ({start[1]}, {start[2]}) to a point 600 um away, in {copy}", flush=True)
    failures, _ = judge([(net_name, copy)] + list(currents[1:]), layout, 3)
    if not failures:
        fail("self-test: the stray 50 mA element passed")
    print(f"Self-test: {failures} failures with the stray element, as expected")


def judge(currents, layout, worst_count):
    """Judge every element of the current files, print the worst, and give the failures and judged elements."""
    layers, components, vias, nets, macros = layout
    by_name = {layer["name"]: layer for layer in layers}
    order = [layer["name"] for layer in layers]
    metal_layers = {layer["name"] for layer in layers if layer["type"] == "ROUTING"}
    failures = 0
    judged = []
    for net_name, path in currents:
        if net_name not in nets:
            fail(f"{path}: no special net {net_name} in the layout")
        if not path.is_file():
            fail(f"missing file {path}")
        metal, cuts, outlines, cell_metal, pin_count = net_shapes(net_name, nets, components, vias, macros, metal_layers)
        net = nets[net_name]
        print(f"{net_name}: {len(net['wires'])} wire segments, {len(net['vias'])} vias and "
              f"{pin_count} supply pin shapes of pads and macros", flush=True)

        # Match each element to its metal or via
        elements, inside_cells, unmatched = [], collections.Counter(), []
        with open(path) as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                fail(f"{path}: header {header}, expected two nodes (layer, x, y) and a current")
            for number, row in enumerate(rows, 2):
                try:
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
                except (ValueError, IndexError):
                    fail(f"{path}:{number}: cannot read {row}")
                if layer0 not in by_name or layer1 not in by_name:
                    fail(f"{path}:{number}: unknown layer in {row}")
                milliamperes = abs(amperes) * 1000.0
                if layer0 == layer1:
                    found = segment_width(metal, layer0, x0, y0, x1, y1)
                    if found:
                        kind, width = found
                        limit = metal_limit(by_name[layer0], width)
                        elements.append((milliamperes / limit, milliamperes, limit, layer0,
                                         f"{kind} {width:g} um wide, ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})", net_name))
                        continue
                else:
                    low, high = sorted((order.index(layer0), order.index(layer1)))
                    cut_layers = [name for name in order[low + 1:high] if by_name[name]["type"] == "CUT"]
                    if len(cut_layers) != 1:
                        fail(f"{path}:{number}: {layer0} and {layer1} are not joined by one cut layer")
                    found = cuts.near(cut_layers[0], x0, y0, x0, y0) or cuts.near(cut_layers[0], x1, y1, x1, y1)
                    # The grid analysis may place a via's two nodes on the two stripes' centre lines
                    found = found or cuts.near(cut_layers[0], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    if found:
                        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                        rect, via = min(found, key=lambda entry: math.dist(entry[1][3], middle))
                        via[4] += milliamperes
                        via[5] = True
                        continue

                # Leave the pads', macros' and row cells' own metal to their makers
                cells = outlines.near("cell", x0, y0, x0, y0)
                if cells and outlines.near("cell", x1, y1, x1, y1):
                    inside_cells[cells[0][1][0].split()[0]] += 1
                    continue
                if layer0 == layer1 == "Metal1" and cell_metal.near("Metal1", x0, y0, x0, y0) \
                        and cell_metal.near("Metal1", x1, y1, x1, y1):
                    inside_cells["row cells"] += 1
                    continue
                unmatched.append((milliamperes, row))

        # Judge each via by the current through all its cuts
        seen = set()
        for cell_key, entries in cuts.grid.items():
            for rect, via in entries:
                if id(via) in seen or not via[5]:
                    continue
                seen.add(id(via))
                name, count, area, (x, y), milliamperes = via[:5]
                limit = cut_limit(by_name[cell_key[0]], area) * count
                elements.append((milliamperes / limit, milliamperes, limit, cell_key[0],
                                 f"{name}, {count} cuts, at ({x:g}, {y:g})", net_name))

        over = [element for element in elements if element[0] > 1.0]
        failures += len(over)
        print(f"{net_name}: {len(elements)} wire segments and vias judged from {path.name}, {len(over)} over their limit",
              flush=True)
        worst_by_layer = {}
        for element in elements:
            if element[3] not in worst_by_layer or element[0] > worst_by_layer[element[3]][0]:
                worst_by_layer[element[3]] = element
        for name in order:
            if name in worst_by_layer:
                share, milliamperes, limit, _, what, _ = worst_by_layer[name]
                print(f"      {name:10} worst {100 * share:6.1f}%  {milliamperes:8.3f} of {limit:8.3f} mA  {what}")
        if inside_cells:
            print(f"      {sum(inside_cells.values())} elements inside pads and macros are their own metal and are not judged: "
                  + ", ".join(f"{master} {count}" for master, count in sorted(inside_cells.items())))
        carrying = [item for item in unmatched if item[0] > NOISE_MILLIAMPERES]
        if carrying:
            failures += len(carrying)
            milliamperes, row = max(carrying, key=lambda item: item[0])
            print(f"FAIL  {net_name}: {len(carrying)} elements with current lie on no shape of the net, "
                  f"largest {milliamperes:.3g} mA: {','.join(row)}")
        if len(unmatched) > len(carrying):
            print(f"      {net_name}: {len(unmatched) - len(carrying)} elements below {NOISE_MILLIAMPERES * 1e6:g} nA lie on no shape of the net")
        judged.extend(elements)

    # List the worst elements
    judged.sort(reverse=True)
    if not judged:
        fail("no element was judged")
    print(f"Worst {min(worst_count, len(judged))} elements:")
    print(f"      {'net':5} {'share':>7} {'mA':>9} {'limit mA':>9}  element")
    for share, milliamperes, limit, layer, what, net_name in judged[:worst_count]:
        print(f"      {net_name:5} {100 * share:6.1f}% {milliamperes:9.3f} {limit:9.3f}  {layer} {what}")
    return failures, judged


if __name__ == "__main__":
    main()
