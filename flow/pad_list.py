#!/usr/bin/env python3
# Pad list of the chip

import argparse
import os
import re
import sys
from pathlib import Path

SIDES = ("west", "north", "east", "south")

# Signal pads of each side
PINOUT = {
    "west": ["tdm_bclk", "tdm_fsync", "tdm_sd[0]", "tdm_sd[1]"],
    "north": ["clk", "rst_n", "mute_n", "fault_n", "irq_n", "ring_clk", "ring_sdi", "ring_sdo"],
    "east": [f"pwm_a[{c}]" for c in range(8)] + [f"pwm_b[{c}]" for c in range(8)],
    "south": ["scan_en", "test_mode"] + [f"scan_in[{k}]" for k in range(3)] + [f"scan_out[{k}]" for k in range(3)],
}
PADS_PER_SIDE = 18
CORE_PAIRS = 8

# The nine IO pairs of the pinout stand on the west, north and south sides.
# The pair among the PWM pads is a tenth, so the chip has 36 supply pads.
IO_PAIRS_OUTSIDE_EAST = 9
IO_PAIRS_EAST = 1
PWM_CELL = "sg13g2_IOPadOut16mA"

KIT_IO = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_io"
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"


def fail(message):
    print(f"pad list: FAIL: {message}", flush=True)
    sys.exit(1)


def read_text(path, what):
    if not Path(path).is_file():
        fail(f"{what} {path} not found")
    return Path(path).read_text(errors="replace")


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return macros


def read_liberty(path):
    cells = {}
    stack = []
    token = re.compile(r'(\w+)\s*\(\s*"?([^()"]*?)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;')
    for match in token.finditer(read_text(path, "Liberty")):
        if match.group(1):
            stack.append((match.group(1), match.group(2)))
            if match.group(1) == "cell":
                cells[match.group(2)] = {}
            elif len(stack) == 3 and stack[1][0] == "cell" and match.group(1) in ("pin", "pg_pin"):
                cells[stack[1][1]][match.group(2)] = {"group": match.group(1)}
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "pg_pin"):
            cells[stack[1][1]][stack[2][1]][match.group(3)] = match.group(4).strip()
    return cells


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            fail(f"the DEF has no {name} section")
        sections[name] = match.group(1)
    return sections


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail("the DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    sections = def_sections(text)

    # Components with their placement
    components = {}
    place = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for statement in sections["COMPONENTS"].split(";"):
        match = place.search(statement)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, orient)

    # Net of every instance pin, special nets first
    pin_net = {}
    wildcard = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for section in ("SPECIALNETS", "NETS"):
        for statement in sections[section].split(";"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            head = statement.split("+", 1)[0]
            net = head.split()[1]
            for instance, pin in connection.findall(head):
                if instance == "*":
                    wildcard.setdefault(pin, net)
                elif instance != "PIN":
                    pin_net.setdefault((instance, pin), net)
    return die_box, components, pin_net, wildcard


def pad_side(die_box, centre):
    x0, y0, x1, y1 = die_box
    distance = {"west": centre[0] - x0, "east": x1 - centre[0], "south": centre[1] - y0, "north": y1 - centre[1]}
    return min(distance, key=distance.get)


def centre_of(component, macros):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


def domain_of(pg_pin):
    return "IO" if pg_pin.lower().startswith("io") else "core"


def describe_pads(die_box, components, pin_net, wildcard, macros, liberty):
    pads = []
    for name, component in components.items():
        master = component[0]
        kind = macros.get(master, {}).get("class", "")
        if not kind.startswith("PAD") or kind == "PAD SPACER":
            continue
        if master not in liberty:
            fail(f"{name}: no Liberty cell {master}")
        pins = liberty[master]
        bond = components.get(f"IO_BOND_{name}")
        pad = {"instance": name, "cell": master, "centre": centre_of(component, macros)}
        pad["side"] = pad_side(die_box, pad["centre"])
        pad["bond"] = centre_of(bond, macros) if bond else None
        pad["bond_net"] = pin_net.get((f"IO_BOND_{name}", "pad")) if bond else None

        signal = pins.get("pad")
        if signal:
            pad["net"] = pin_net.get((name, "pad"))
            pad["direction"] = signal.get("direction", "")
            pad["drive"] = f"{float(signal['drive_current']):g} mA" if "drive_current" in signal else "none"
            pad["domain"] = domain_of(signal.get("related_power_pin", ""))
            pad["kind"] = "signal"
        else:
            bonded = [pin for pin, attributes in pins.items()
                      if attributes["group"] == "pg_pin" and attributes.get("is_pad") == "true"]
            if len(bonded) != 1:
                fail(f"{name}: {master} has {len(bonded)} bonded supply pins in the Liberty")
            pg_pin = bonded[0]
            pad["net"] = pin_net.get((name, pg_pin), wildcard.get(pg_pin))
            pad["direction"] = "ground" if pins[pg_pin].get("pg_type") == "primary_ground" else "power"
            pad["drive"] = "none"
            pad["domain"] = domain_of(pg_pin)
            pad["kind"] = "supply"
        pads.append(pad)

    # Number each side from its south or west end
    for side in SIDES:
        axis = 1 if side in ("west", "east") else 0
        ordered = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["centre"][axis])
        for position, pad in enumerate(ordered):
            pad["position"] = position
    return sorted(pads, key=lambda pad: (SIDES.index(pad["side"]), pad["position"]))


def check_pinout(pads):
    problems = []
    by_side = {side: [pad for pad in pads if pad["side"] == side] for side in SIDES}

    # Pad count of each side
    if len(pads) != 4 * PADS_PER_SIDE:
        problems.append(f"{len(pads)} pads, the pinout has {4 * PADS_PER_SIDE}")
    for side in SIDES:
        if len(by_side[side]) != PADS_PER_SIDE:
            problems.append(f"{side} side has {len(by_side[side])} pads, the pinout has {PADS_PER_SIDE}")

    # Every pad bonded on its own net
    for pad in pads:
        if not pad["instance"].startswith("u_pad_"):
            problems.append(f"{pad['instance']} is a pad cell outside the chip top's u_pad_* instances")
        if pad["net"] is None:
            problems.append(f"{pad['instance']} has no net on its pad pin")
        if pad["bond"] is None:
            problems.append(f"{pad['instance']} has no bond pad")
        elif pad["bond_net"] != pad["net"]:
            problems.append(f"{pad['instance']}: bond pad on {pad['bond_net']}, pad pin on {pad['net']}")

    # Signals on their sides
    for side in SIDES:
        found = sorted(pad["net"] or "?" for pad in by_side[side] if pad["kind"] == "signal")
        wanted = sorted(PINOUT[side])
        for net in sorted(set(wanted) - set(found)):
            problems.append(f"{net} is not on the {side} side")
        for net in sorted(set(found) - set(wanted)):
            problems.append(f"{net} is on the {side} side, the pinout puts it elsewhere")
        for net in sorted(set(net for net in found if found.count(net) > 1)):
            problems.append(f"{net} has more than one pad")

    # Cell direction against the port
    outputs = {"irq_n", "ring_sdo"} | {net for net in PINOUT["east"]} | {f"scan_out[{k}]" for k in range(3)}
    for pad in pads:
        if pad["kind"] != "signal" or pad["net"] is None:
            continue
        wanted = "output" if pad["net"] in outputs else "input"
        if pad["direction"] != wanted:
            problems.append(f"{pad['net']} is an {wanted}, its pad {pad['cell']} is an {pad['direction']}")
        if pad["net"] in PINOUT["east"] and pad["cell"] != PWM_CELL:
            problems.append(f"{pad['net']} is on {pad['cell']}, the PWM pads are {PWM_CELL}")

    # Supply pairs
    def count(side_names, domain, direction):
        return sum(1 for side in side_names for pad in by_side[side]
                   if pad["kind"] == "supply" and pad["domain"] == domain and pad["direction"] == direction)

    others = ("west", "north", "south")
    for direction in ("power", "ground"):
        checks = [(others, "core", CORE_PAIRS), (others, "IO", IO_PAIRS_OUTSIDE_EAST),
                  (("east",), "core", 0), (("east",), "IO", IO_PAIRS_EAST)]
        for side_names, domain, wanted in checks:
            found = count(side_names, domain, direction)
            if found != wanted:
                where = "east side" if side_names == ("east",) else "west, north and south sides"
                problems.append(f"{found} {domain} {direction} pads on the {where}, the pinout has {wanted}")

    # Supply pair between the two PWM halves
    east = by_side["east"]
    middle = [pad["position"] for pad in east if pad["kind"] == "supply"]
    if middle != [PADS_PER_SIDE // 2 - 1, PADS_PER_SIDE // 2]:
        problems.append(f"the east supply pads stand at {middle}, not between the two groups of eight PWM pads")

    # Signal pads in one group on the other sides
    for side in others:
        positions = [pad["position"] for pad in by_side[side] if pad["kind"] == "signal"]
        if positions and positions != list(range(positions[0], positions[0] + len(positions))):
            problems.append(f"the {side} signal pads are not in one group: positions {positions}")
        if positions and (positions[0] == 0 or positions[-1] == len(by_side[side]) - 1):
            problems.append(f"the {side} signal pads reach the corner, with no supply pad around them")
    return problems


def table_row(cells):
    lines = [f"   * - {cells[0]}"]
    lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


def write_rst(pads, source, out_path):
    lines = [
        "..",
        f"   Generated by flow/pad_list.py from the final DEF of {source}.",
        "   Change the script or the layout, not this file.",
        "",
        "========",
        "Pad list",
        "========",
        "",
        "Chegutu-PWMC has 72 pads, 18 on each side. Positions count from 0 at the",
        "south end of the west and east sides and at the west end of the north and",
        "south sides, as in the interface description. Coordinates are the centres",
        "of the pad cell and of its 70 x 70 um bond pad, in um from the lower left",
        "corner of the die.",
        "",
        "Every pad cell is connected to both supply rings. The supply column gives",
        "the ring of the bonded pin, which is the IO supply (IOVDD, IOVSS) for every",
        "signal pad. The pin of a signal pad towards the core (``p2c`` or ``c2p``) is",
        "on the core supply (VDD, VSS). Direction and drive are those of the pad",
        "cell in the kit's Liberty view.",
        "",
        f"This list is generated by ``flow/pad_list.py`` from the final layout of {source}.",
        "The script stops without writing the list when the layout does not follow",
        "the pinout of the specification.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    lines += table_row(["Side", "Position", "Instance", "Pad cell", "Net", "Direction", "Drive", "Supply",
                        "Cell centre (um)", "Bond pad centre (um)"])
    for pad in pads:
        net = f"``{pad['net']}``" if pad["kind"] == "signal" else pad["net"]
        cell_centre = f"{pad['centre'][0]:.1f}, {pad['centre'][1]:.1f}"
        bond_centre = f"{pad['bond'][0]:.1f}, {pad['bond'][1]:.1f}"
        lines += table_row([pad["side"].capitalize(), str(pad["position"]), f"``{pad['instance']}``", pad["cell"],
                            net, pad["direction"], pad["drive"], pad["domain"], cell_centre, bond_centre])
    lines.append("")
    Path(out_path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Check the pad ring against the pinout and write the pad list.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the chip")
    parser.add_argument("--source", required=True, help="layout named in the list, e.g. 'run 16 (commit d49482f)'")
    parser.add_argument("--out", help="reStructuredText pad list to write; without it the script only checks")
    parser.add_argument("--liberty", default=str(KIT_IO / "lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"))
    parser.add_argument("--lef", nargs="+",
                        default=[str(KIT_IO / "lef/sg13g2_io.lef"), str(PLATFORM_LEF / "bondpad_70x70.lef")])
    arguments = parser.parse_args()

    # Read the kit's pad views
    print(f"pad list: reading {len(arguments.lef)} LEF files and {arguments.liberty}", flush=True)
    macros = read_lef(arguments.lef)
    liberty = read_liberty(arguments.liberty)

    # Read the layout
    print(f"pad list: reading {arguments.def_file}", flush=True)
    die_box, components, pin_net, wildcard = read_def(arguments.def_file)
    pads = describe_pads(die_box, components, pin_net, wildcard, macros, liberty)
    print(f"pad list: {len(pads)} pad cells, "
          + ", ".join(f"{sum(pad['side'] == side for pad in pads)} {side}" for side in SIDES), flush=True)

    # Hold the layout to the pinout
    problems = check_pinout(pads)
    for problem in problems:
        print(f"pad list: {problem}", flush=True)
    if problems:
        fail(f"{len(problems)} differences from the pinout")
    print("pad list: the pad ring follows the pinout", flush=True)

    # Write the list
    if arguments.out:
        write_rst(pads, arguments.source, arguments.out)
        print(f"pad list: wrote {arguments.out}", flush=True)
    print("pad list: PASS", flush=True)


if __name__ == "__main__":
    main()
