"""Density of every filled layer of a final GDS: whole die and 800 um windows

Each layer counts its drawing (datatype 0) and its fill (datatype 22), merged, as
the kit's density rules do. The die is the prBoundary (189/0); windows of 800 um
stand 400 um apart from its lower left corner, and a window that reaches past the
die's upper or right edge is cut back to it. The flow's GDS has no prBoundary:
the die is then the layout's extent, the seal ring's outer edge. The bounds are read from the kit's
rule values, not restated here. A layer without shapes, a missing bound
or an empty die stops the script with an error; a figure outside the bounds is
marked in the table and does not change the exit status.
"""

import argparse
import json
import os
import sys

import klayout.db as db

# Layer, datatype of its drawing, name, and the names of its bounds in the kit's
# rule values: global minimum and maximum, window minimum and maximum
LAYERS = (
    (1, "Activ", "AFil_g", "AFil_g1", "AFil_g2", "AFil_g3"),
    (5, "GatPoly", "GFil_g", None, None, None),
    (8, "Metal1", "M1_j", "M1_k", "MFil_h", "MFil_k"),
    (10, "Metal2", "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    (30, "Metal3", "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    (50, "Metal4", "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    (67, "Metal5", "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    (126, "TopMetal1", "TM1_c", "TM1_d", None, None),
    (134, "TopMetal2", "TM2_c", "TM2_d", None, None),
)
WINDOW, STEP = 800.0, 400.0


def rule_values():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                        "drc", "rule_decks", "sg13g2_tech_default.json")
    with open(path) as stream:
        values = json.load(stream)
    return values.get("drc_rules", values)


def bound(rules, name):
    if name is None:
        return None
    if name not in rules:
        raise SystemExit(f"density: no rule value {name} in the kit's rule values")
    value = float(rules[name])
    return value * 100.0 if value <= 1.0 else value


def require_shapes(layout, top, layer):
    """Stops the script unless the layer's drawing or fill holds an area shape somewhere
    under the top cell; it looks only for the first such shape, and flattens nothing."""
    for datatype in (0, 22):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.shape_flags = db.Shapes.SRegions
            if not shapes.at_end():
                return
    raise SystemExit(f"density: layer {layer} has no shapes")


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[(ix, iy)] = obj


def tile_areas(layout, top, layer, die, threads):
    """Merged area of the layer in each 400 um tile of the die, in um2"""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    for datatype in (0, 22):
        index = layout.find_layer(layer, datatype)
        if index is None:
            index = layout.layer(layer, datatype)
        processor.input(f"l{datatype}", top.begin_shapes_rec(index))
    processor.tile_size(STEP, STEP)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.frame = die.to_dtype(layout.dbu)
    receiver = Areas()
    processor.output("o", receiver)
    processor.queue("var m = (l0 + l22) & _tile; _output(o, to_f(m.merged.area) * _dbu * _dbu)")
    processor.execute(f"density of layer {layer}")
    return receiver.tiles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--label", default="")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    boundary = layout.find_layer(189, 0)
    if boundary is not None:
        die, die_source = db.Region(top.begin_shapes_rec(boundary)).bbox(), "prBoundary"
    else:
        die, die_source = top.bbox(), "extent of the layout"
    if die.empty() or die.area() == 0:
        raise SystemExit(f"density: the die ({die_source}) is empty")
    dbu = layout.dbu
    die_area = die.area() * dbu * dbu
    nx = int(-(-die.width() * dbu // STEP))
    ny = int(-(-die.height() * dbu // STEP))
    rules = rule_values()

    def tile_box(ix, iy):
        left = die.left * dbu + ix * STEP
        bottom = die.bottom * dbu + iy * STEP
        return (left, bottom, min(left + STEP, die.right * dbu), min(bottom + STEP, die.top * dbu))

    figures = {}
    print(f"Density of {args.gds} {args.label}".rstrip())
    print(f"die ({die_source}) {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
          f"{nx} x {ny} tiles of {STEP:g} um, windows of {WINDOW:g} um")
    print(f"{'layer':<10} {'global %':>9} {'bounds':>13} {'lowest window %':>16} "
          f"{'highest window %':>17} {'bounds':>13}")
    failures = 0
    for layer, name, gmin, gmax, wmin, wmax in LAYERS:
        require_shapes(layout, top, layer)
        tiles = tile_areas(layout, top, layer, die, args.threads)
        if len(tiles) != nx * ny:
            raise SystemExit(f"density: {len(tiles)} tiles of layer {name}, expected {nx * ny}")
        total = sum(tiles.values())
        global_pct = 100.0 * total / die_area
        windows = []
        per = int(WINDOW // STEP)
        for ix in range(max(1, nx - per + 1)):
            for iy in range(max(1, ny - per + 1)):
                cells = [(ix + dx, iy + dy) for dx in range(per) for dy in range(per)
                         if ix + dx < nx and iy + dy < ny]
                area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in (tile_box(*c) for c in cells))
                filled = sum(tiles[c] for c in cells)
                box = tile_box(*cells[0])[:2]
                windows.append((100.0 * filled / area, box))
        low, low_at = min(windows)
        high, high_at = max(windows)
        bounds = [bound(rules, key) for key in (gmin, gmax, wmin, wmax)]

        def text(lo, hi):
            return f"{'-' if lo is None else f'{lo:g}'}..{'-' if hi is None else f'{hi:g}'}"

        misses = []
        if bounds[0] is not None and global_pct < bounds[0]:
            misses.append("global below")
        if bounds[1] is not None and global_pct > bounds[1]:
            misses.append("global above")
        if bounds[2] is not None and low < bounds[2]:
            misses.append("window below")
        if bounds[3] is not None and high > bounds[3]:
            misses.append("window above")
        failures += len(misses)
        print(f"{name:<10} {global_pct:9.2f} {text(bounds[0], bounds[1]):>13} "
              f"{low:9.2f} at {low_at[0]:4.0f},{low_at[1]:4.0f} "
              f"{high:8.2f} at {high_at[0]:4.0f},{high_at[1]:4.0f} {text(bounds[2], bounds[3]):>13}"
              + (f"  OUTSIDE: {', '.join(misses)}" if misses else ""))
        figures[name] = {"global": global_pct, "lowest_window": low, "lowest_at": low_at,
                         "highest_window": high, "highest_at": high_at, "bounds": bounds}
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(figures, stream, indent=1)
    print(f"{failures} figure(s) outside the kit's bounds (marked; sign-off's density rules judge)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
