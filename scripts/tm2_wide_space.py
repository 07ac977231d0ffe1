#!/usr/bin/env python3
"""Check the kit's recommended rule TM2.bR on a GDS, and fail on any marker.

Sign-off's drc check does not report TM2.bR on this chip, and the kit's own deck
lets the shapes around two long wide lines shield them from each other, so the
project checks the rule as the kit's rule table states it, with
scripts/tm2_wide_space.drc: space beside a TopMetal2 line wider than TM2_bR_w,
over a parallel run of more than TM2_bR_cr, at least TM2_bR. The three values are
read from the kit's rule table. The check fails on a marker and on a run that
cannot be read: a non-zero exit, no report, or a report without the rule.

--self-test draws 10 um TopMetal2 lines, 60 um long, side by side 3 um apart, a
10 um and a 4 um line 3 um apart, and a pair 5 um apart, and expects TM2.bR at the
first two alone.
"""

import argparse
import json
import os
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
DECK = HERE / "tm2_wide_space.drc"
RULES = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"
         / "rule_decks" / "sg13g2_tech_default.json")
RULE = "TM2.bR"


def rule_values():
    rules = json.loads(RULES.read_text())["drc_rules"]
    return {"space": rules["TM2_bR"], "wide": rules["TM2_bR_w"], "run": rules["TM2_bR_cr"]}


def check(gds, top, work):
    """Markers of TM2.bR as (x, y) centres, in um."""
    # KLayout takes a relative report path from the input's folder, so every path is made absolute
    gds, work = Path(gds).resolve(), Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = work / f"{top}_tm2br.lyrdb"
    report.unlink(missing_ok=True)
    values = rule_values()
    command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"top={top}", "-rd", f"report={report}"]
    command += [item for key, value in values.items() for item in ("-rd", f"{key}={value}")]
    log = work / f"{top}_tm2br.log"
    with open(log, "w") as log_file:
        code = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT).returncode
    if code != 0:
        raise SystemExit(f"tm2 wide space: KLayout ended with exit {code}; see {log}")
    if not report.is_file():
        raise SystemExit(f"tm2 wide space: no report {report}")
    root = ET.parse(report).getroot()
    names = [(name or "").strip("'") for name in root.findall("categories/category/name") for name in [name.text]]
    if RULE not in names:
        raise SystemExit(f"tm2 wide space: {report} does not hold the rule {RULE}")
    # A pair of two wide lines comes once from each side: count each pair once
    found = {}
    for item in root.findall("items/item"):
        if (item.findtext("category") or "").strip("'") != RULE:
            raise SystemExit(f"tm2 wide space: {report} has an item of another rule")
        text = item.findtext("values/value") or ""
        try:
            if not text.startswith("edge-pair: "):
                raise ValueError("not an edge pair")
            pair = db.DEdgePair.from_s(text[len("edge-pair: "):])
        except Exception:
            raise SystemExit(f"tm2 wide space: cannot read the marker '{text}'")
        edges = tuple(sorted(tuple(sorted([(e.p1.x, e.p1.y), (e.p2.x, e.p2.y)])) for e in (pair.first, pair.second)))
        centre = pair.bbox().center()
        found[edges] = (centre.x, centre.y)
    found = sorted(found.values())
    print(f"tm2 wide space: {gds} ({top}): {RULE} (space {values['space']} um beside a line wider than "
          f"{values['wide']} um over a run of more than {values['run']} um): {len(found)} marker(s)")
    for x, y in found:
        print(f"tm2 wide space: {RULE} at ({x:.2f}, {y:.2f})")
    return found


def self_test(work):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_test")
    layer = layout.layer(134, 0)
    pairs = ((0.0, 10.0, 3.0), (100.0, 4.0, 3.0), (200.0, 10.0, 5.0))
    for x0, second, gap in pairs:
        cell.shapes(layer).insert(db.DBox(x0, 0.0, x0 + 10.0, 60.0))
        cell.shapes(layer).insert(db.DBox(x0 + 10.0 + gap, 0.0, x0 + 10.0 + gap + second, 60.0))
    work.mkdir(parents=True, exist_ok=True)
    gds = work / "tm2_test.gds"
    layout.write(str(gds))
    found = check(gds, "tm2_test", work)
    centres = sorted(round(x, 2) for x, _ in found)
    if centres != [11.5, 111.5]:
        raise SystemExit(f"tm2 wide space self-test: expected markers at x = 11.5 and 111.5 alone, got {centres}")
    print("tm2 wide space self-test: the two pairs 3 um apart are caught and the pair 5 um apart is not")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--top", default="pwmc_chip")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test(args.work)
        return
    if args.gds is None or not args.gds.is_file():
        raise SystemExit(f"tm2 wide space: no GDS at {args.gds}")
    sys.exit(1 if check(args.gds.resolve(), args.top, args.work) else 0)


if __name__ == "__main__":
    main()
