"""Geometric XOR of two GDS files, layer by layer: which layers differ

Every layer and datatype found in either file is flattened from its top cell and
XORed in tiles (KLayout's tiling processor). A layer missing from one file counts
as empty there. Text labels are compared as sets of (layer, string, position).
Layers whose datatype is listed with --may-differ (the fill datatype, 22) may
differ; any difference on another layer fails. With --must-differ, those layers
must also differ somewhere, so that two equal files do not pass as a fill change.

--self-test builds two small layouts in memory and runs the same comparison on
them: one pair that differs only in fill must pass, and one that also differs on
Metal1 by a single shape or in a pin label must fail; the self-test fails if either goes otherwise.
"""

import argparse
import sys

import klayout.db as db

TILE_UM = 400.0


class Collect(db.TileOutputReceiver):
    def __init__(self):
        self.polygons = 0
        self.area = 0
        self.first = None

    def put(self, ix, iy, tile, obj, dbu, clip):
        region = obj
        if region.is_empty():
            return
        self.polygons += region.count()
        self.area += region.area()
        if self.first is None:
            self.first = region.bbox().to_dtype(dbu)


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def texts(layout, index):
    top = layout.top_cell()
    found = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare(old, new, may_differ, must_differ, threads, out=print):
    """Returns the number of failures; prints one line for each differing layer"""
    if old.dbu != new.dbu:
        out(f"FAIL database units differ: {old.dbu} and {new.dbu}")
        return 1
    old_top, new_top = old.top_cell(), new.top_cell()
    if old_top.name != new_top.name:
        out(f"FAIL top cells differ: {old_top.name} and {new_top.name}")
        return 1
    old_layers, new_layers = layer_map(old), layer_map(new)
    keys = sorted(set(old_layers) | set(new_layers))
    failures = 0
    differing_allowed = 0
    for key in keys:
        processor = db.TilingProcessor()
        processor.dbu = old.dbu
        processor.threads = threads
        processor.tile_size(TILE_UM, TILE_UM)
        old_index = old_layers.get(key)
        new_index = new_layers.get(key)
        if old_index is None:
            old_index = old.layer(*key)
        if new_index is None:
            new_index = new.layer(*key)
        processor.input("a", old_top.begin_shapes_rec(old_index))
        processor.input("b", new_top.begin_shapes_rec(new_index))
        receiver = Collect()
        processor.output("o", receiver)
        processor.queue("_output(o, a ^ b)")
        processor.execute(f"XOR of {key[0]}/{key[1]}")
        old_texts, new_texts = texts(old, old_index), texts(new, new_index)
        text_diff = len(old_texts ^ new_texts)
        differs = receiver.polygons > 0 or text_diff > 0
        if not differs:
            continue
        allowed = key[1] in may_differ
        area = receiver.area * old.dbu * old.dbu
        line = (f"{key[0]}/{key[1]}: {receiver.polygons} XOR polygons, {area:.2f} um2, "
                f"{text_diff} text differences, first at {receiver.first}")
        if allowed:
            differing_allowed += 1
            out(f"fill   {line}")
        else:
            failures += 1
            out(f"FAIL   {line}")
    out(f"{len(keys)} layers compared, {differing_allowed} fill layers differ, "
        f"{failures} other layers differ")
    if must_differ and differing_allowed == 0:
        out("FAIL no fill layer differs, though a fill change was expected")
        failures += 1
    return failures


def self_test(threads):
    def build(extra_fill, extra_metal, label="A"):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("chip")
        cell = layout.create_cell("inv")
        cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 500))
        cell.shapes(layout.layer(8, 25)).insert(db.Text(label, 100, 100))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(5000, 5000)))
        top.shapes(layout.layer(5, 22)).insert(db.Box(20000, 20000, 23800, 22200))
        if extra_fill:
            top.shapes(layout.layer(5, 22)).insert(db.Box(30000, 20000, 33800, 22200))
        if extra_metal:
            top.shapes(layout.layer(8, 0)).insert(db.Box(40000, 40000, 40500, 40500))
        return layout

    lines = []
    base = build(False, False)
    fill_only = compare(base, build(True, False), {22}, True, threads, lines.append)
    metal_too = compare(base, build(True, True), {22}, True, threads, lines.append)
    same = compare(base, build(False, False), {22}, True, threads, lines.append)
    label = compare(base, build(True, False, "B"), {22}, True, threads, lines.append)
    for line in lines:
        print(f"  {line}")
    verdicts = [("fill-only change passes", fill_only == 0),
                ("a Metal1 shape fails", metal_too > 0),
                ("no fill change fails under --must-differ", same > 0),
                ("a changed pin label fails", label > 0)]
    for name, ok in verdicts:
        print(f"self-test: {name}: {'as expected' if ok else 'NOT as expected'}")
    return 0 if all(ok for _, ok in verdicts) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old")
    parser.add_argument("--new")
    parser.add_argument("--may-differ", type=int, nargs="*", default=[22],
                        help="datatypes that may differ (fill: 22)")
    parser.add_argument("--must-differ", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.threads)
    if not args.old or not args.new:
        parser.error("--old and --new are needed")
    old, new = db.Layout(), db.Layout()
    old.read(args.old)
    new.read(args.new)
    print(f"XOR of {args.old} and {args.new}")
    failures = compare(old, new, set(args.may_differ), args.must_differ, args.threads)
    print("XOR: " + ("FAIL" if failures else "PASS, the files differ only on the fill datatypes"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
