#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "scan")
FLOW = Path(__file__).resolve().parent

# GDS layers (layer, datatype) of the seal ring and of the fill
SEAL_RING_LAYER = (39, 0)
FILL_LAYERS = {"Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22),
               "Metal4": (50, 22), "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}

# Cells that only pass a signal on, as the scan chains may hold them
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")


class Miss(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Miss(f"{path} is missing or empty")
    return path


def run_tool(command, script, log, **settings):
    """Run a tool on a script with settings in its environment, and return the lines it reports."""
    if shutil.which(command[0]) is None:
        raise Miss(f"no {command[0]} on PATH")
    environment = {key: value for key, value in os.environ.items() if key != "PWMC_TEST_CONTROLS"}
    environment.update({key: str(value) for key, value in settings.items()})
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        status = subprocess.run([*command, str(FLOW / script)], env=environment, stdout=output,
                                stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, cwd=log.parent).returncode
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error)", line)]
    if status != 0 or errors:
        raise Miss(f"{command[0]} {script} exited with {status} ({log}): " + " | ".join(errors[:3]))
    return [line.split()[1:] for line in text.splitlines() if line.startswith("views: ")]


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Miss(f"{what}: '{text}' is not a number")


def corner_libs(pairs):
    libs = {corner: files.split() for corner, files in pairs}
    missing = [corner for corner in CORNERS if not libs.get(corner)]
    if missing:
        raise Miss(f"no Liberty files for {', '.join(missing)}")
    for files in libs.values():
        for path in files:
            need(path)
    return libs


def read_die(def_path):
    """Die size in um and the pins with their port count, from a DEF."""
    die, pins, in_pins, pin = None, {}, False, None
    with open(need(def_path)) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] == "DIEAREA":
                die = ((float(fields[6]) - float(fields[2])) / units, (float(fields[7]) - float(fields[3])) / units)
            elif fields[0] == "PINS":
                in_pins = True
            elif fields[:2] == ["END", "PINS"]:
                break
            elif in_pins and fields[0] == "-":
                pin = fields[1]
                pins[pin] = 0
            elif in_pins and fields[:2] == ["+", "PORT"]:
                pins[pin] += 1
            elif in_pins and "LAYER" in fields and pins[pin] == 0:
                pins[pin] = 1
    if die is None or not pins:
        raise Miss(f"{def_path}: no die area or no pins")
    return die, pins


# GDS

def check_gds(args):
    import klayout.db as kdb

    view, final = need(args.gds), need(args.final)
    digest = hashlib.sha256(view.read_bytes()).hexdigest()
    print(f"GDS: {view}, sha256 {digest}", flush=True)
    if digest != hashlib.sha256(final.read_bytes()).hexdigest():
        raise Miss(f"{view} differs from {final}")
    print(f"GDS: same bytes as {final}")

    layout = kdb.Layout()
    layout.read(str(view))
    tops = [cell.name for cell in layout.top_cells()]
    print(f"GDS: read by KLayout, top cells {tops}, {layout.cells()} cells", flush=True)
    if tops != ["pwmc_chip"]:
        raise Miss(f"top cells {tops}, expected pwmc_chip alone")
    top = layout.top_cell()
    box = top.dbbox()
    die, _ = read_die(args.die_def)
    print(f"GDS: extent {box.width():.3f} x {box.height():.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")
    if abs(box.width() - die[0]) > 0.001 or abs(box.height() - die[1]) > 0.001:
        raise Miss("the GDS extent is not the die")

    def shapes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        return 0 if index is None else kdb.Region(top.begin_shapes_rec(index)).count()

    seal = shapes(*SEAL_RING_LAYER)
    print(f"GDS: seal ring layer {SEAL_RING_LAYER[0]}/{SEAL_RING_LAYER[1]}, {seal} shapes")
    if seal == 0:
        raise Miss("no seal ring")
    for name, layer in FILL_LAYERS.items():
        count = shapes(*layer)
        print(f"GDS: fill on {name} ({layer[0]}/{layer[1]}), {count} shapes", flush=True)
        if count == 0:
            raise Miss(f"no fill on {name}")
    if args.report:
        key, recorded = signed_off(json.loads(need(args.report).read_text()), final)
        print(f"GDS: sign-off read {key} with sha256 {recorded}")
        if recorded != digest:
            raise Miss("the GDS is not the one that sign-off checked")


# LEF

def check_lef(args):
    die, pins = read_die(args.die_def)
    expected_ports = sum(pins.values())
    print(f"LEF: final DEF has die {die[0]:.3f} x {die[1]:.3f} um, {len(pins)} pins, {expected_ports} pads", flush=True)
    lines = run_tool(args.tool.split(), "views_lef.tcl", Path(args.work) / "lef.log",
                     VIEW_TECH_LEF=need(args.tech_lef).resolve(), VIEW_LEF=need(args.lef).resolve())
    macros = [line for line in lines if line[0] == "macro"]
    if len(macros) != 1 or len(macros[0]) != 5:
        raise Miss(f"the layout tool reported no macro: {macros}")
    _, name, kind, width, height = macros[0]
    width, height = number(width, "macro width"), number(height, "macro height")
    print(f"LEF: macro {name}, class {kind}, {width:.3f} x {height:.3f} um")
    if kind != "BLOCK" or abs(width - die[0]) > 0.001 or abs(height - die[1]) > 0.001:
        raise Miss(f"macro {name} is {kind} {width} x {height} um, the die {die[0]} x {die[1]} um")
    found = {line[1]: int(line[3]) for line in lines if line[0] == "pin"}
    ports = sum(found.values())
    print(f"LEF: {len(found)} pins, {ports} pads")
    for pin in sorted(set(pins) | set(found)):
        if pins.get(pin) != found.get(pin):
            raise Miss(f"pin {pin} has {found.get(pin, 0)} ports in the LEF and {pins.get(pin, 0)} in the DEF")
    if ports != args.pads:
        raise Miss(f"{ports} pads in the LEF, {args.pads} expected")
    print(f"LEF: every pin of the DEF with its {expected_ports} pads, by name")


# Timing of netlist, SPEF and SDC

def mode_sdc(args, mode):
    """The SDC of a mode: func takes the grade's functional SDC."""
    return args.func_sdc if mode == "func" else f"{mode}.sdc"


def timing_figures(args):
    """Where the timing check keeps its figures, one file for each functional SDC."""
    stem = Path(args.func_sdc).stem
    return Path(args.work) / ("timing.json" if stem == "func" else f"timing_{stem}.json")


def check_timing(args):
    views = Path(args.views)
    libs = corner_libs(args.libs)
    netlist = need(views / "pwmc_chip.v")
    figures = {}
    for mode in MODES:
        sdc = need(views / mode_sdc(args, mode))
        for corner in CORNERS:
            spef = need(views / f"pwmc_chip_{corner}.spef")
            print(f"Timing: {mode} at {corner}, {netlist.name} with {spef.name} and {sdc.name}", flush=True)
            lines = run_tool(["sta", "-no_init", "-threads", str(args.threads), "-exit"], "views_timing.tcl",
                             Path(args.work) / f"timing_{sdc.stem}_{corner}.log",
                             VIEW_LIBS=" ".join(libs[corner]), VIEW_NETLIST=netlist.resolve(), VIEW_TOP="pwmc_chip",
                             VIEW_SDC=sdc.resolve(), VIEW_SPEF=spef.resolve())
            slacks = {line[0]: number(line[1], f"{mode} {corner} {line[0]}") for line in lines
                      if line[0] in ("setup", "hold")}
            if set(slacks) != {"setup", "hold"}:
                raise Miss(f"no worst setup and hold for {mode} at {corner}")
            outputs = {}
            for line in lines:
                if line[0] == "clock_to_out":
                    outputs.setdefault(line[1], {})[line[2]] = number(line[3], f"clock-to-out of {line[1]}")
            if mode == "func" and len(outputs) != 16:
                raise Miss(f"clock-to-out of {len(outputs)} PWM pads, 16 expected")
            figures.setdefault(mode, {})[corner] = {**slacks, "clock_to_out": outputs}
            print(f"Timing: {mode} at {corner}: worst setup {slacks['setup']:.4f} ns, hold {slacks['hold']:.4f} ns",
                  flush=True)
    result = timing_figures(args)
    result.write_text(json.dumps(figures, indent=1) + "\n")
    print(f"Timing: figures in {result}")


# Liberty

def board_netlist(liberty, path):
    """A board with the chip on it, wired pin for pin, as the Liberty view declares the pins."""
    text = need(liberty).read_text()
    pins = re.findall(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text)
    if not pins:
        raise Miss(f"{liberty}: no pins")
    ports = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, [direction, set()])[1].add(bit)
    declarations, connections = [], []
    for base, (direction, bits) in ports.items():
        width = "" if bits == {None} else f"[{max(bits)}:{min(bits)}] "
        declarations.append(f"  {direction} {width}{base};")
        connections.append(f".{base}({base})")
    path.write_text(f"module pwmc_board ({', '.join(ports)});\n" + "\n".join(declarations) +
                    f"\n  pwmc_chip chip ({', '.join(connections)});\nendmodule\n")
    return len(pins)


def check_liberty(args):
    views = Path(args.views)
    work = Path(args.work)
    libs = corner_libs(args.libs)
    timing = work / "timing.json"
    if not timing.is_file():
        raise Miss(f"{timing} is missing: run the timing check first")
    chip = json.loads(timing.read_text())["func"]
    sdc = need(views / "func.sdc")
    worst = 0.0
    for corner in CORNERS:
        liberty = need(views / f"pwmc_chip_{corner}.lib")
        board = work / f"board_{corner}.v"
        count = board_netlist(liberty, board)
        print(f"Liberty: {liberty.name}, {count} pins, on a board with {sdc.name}", flush=True)
        lines = run_tool(["sta", "-no_init", "-threads", str(args.threads), "-exit"], "views_timing.tcl",
                         work / f"liberty_check_{corner}.log", VIEW_LIBS=f"{libs[corner][0]} {liberty.resolve()}",
                         VIEW_NETLIST=board.resolve(), VIEW_TOP="pwmc_board", VIEW_SDC=sdc.resolve())
        model = {}
        for line in lines:
            if line[0] == "clock_to_out":
                model.setdefault(line[1], {})[line[2]] = number(line[3], f"arc to {line[1]}")
        full = chip[corner]["clock_to_out"]
        if set(model) != set(full) or len(model) != 16:
            raise Miss(f"{corner}: arcs to {sorted(model)}, the chip's PWM pads are {sorted(full)}")
        print(f"Liberty: {corner}, clk to PWM pads in ns (view / full chip / difference in ps)")
        for port in sorted(model, key=lambda name: (name[:5], int(name[6:-1]))):
            row = []
            for edge in ("rise", "fall"):
                if edge not in model[port] or edge not in full[port]:
                    raise Miss(f"{corner}: no {edge} arc to {port}")
                difference = (model[port][edge] - full[port][edge]) * 1000
                worst = max(worst, abs(difference))
                row.append(f"{edge} {model[port][edge]:.4f} / {full[port][edge]:.4f} / {difference:+.1f}")
                if abs(difference) > args.tolerance_ps:
                    print(f"  {port:9} " + "   ".join(row))
                    raise Miss(f"{corner}: {edge} arc to {port} is {difference:+.1f} ps off the full chip's "
                               f"clock-to-out, over {args.tolerance_ps} ps")
            print(f"  {port:9} " + "   ".join(row), flush=True)
    print(f"Liberty: worst difference {worst:.1f} ps, tolerance {args.tolerance_ps} ps")


# Scan chain list

def read_netlist(path):
    """Instances as name: (cell, {pin: net}), and each net's connections as (instance, pin)."""
    text = need(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    instances, nets = {}, {}
    for match in statement.finditer(body):
        cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[name] = (cell, {})
        for pin, net in connection.findall(pins):
            net = net.strip().lstrip("\\")
            instances[name][1][pin] = net
            nets.setdefault(net, []).append((name, pin))
    if not instances:
        raise Miss(f"{path}: no instances")
    return instances, nets


def pad_port(instances, pad):
    return instances[pad][1].get("pad")


def trace_back(instances, nets, net):
    """Follow a net back through buffers and inverter pairs to a flop's Q or an input pad.

    Gives ('Q', flop) or ('port', name), or None where the path holds other logic or an odd count of inverters.
    """
    inverted = False
    for _ in range(32):
        drivers = [(name, pin) for name, pin in nets.get(net, []) if pin in ("Q", "X", "Y", "p2c")]
        if len(drivers) != 1:
            return None
        name, pin = drivers[0]
        cell = instances[name][0]
        if pin in ("Q", "p2c"):
            if inverted:
                return None
            return ("Q", name) if pin == "Q" else ("port", pad_port(instances, name))
        if INVERTERS.match(cell):
            inverted = not inverted
        elif not PASS_CELLS.match(cell):
            return None
        net = instances[name][1].get("A")
    return None


def trace_out(instances, nets, net):
    """Output ports that a chain's last Q reaches, uninverted, through buffers and its test_mode gate."""
    found, waiting, seen = set(), [(net, False, 0)], set()
    while waiting:
        net, inverted, depth = waiting.pop()
        if (net, inverted) in seen or depth > 16:
            continue
        seen.add((net, inverted))
        for name, pin in nets.get(net, []):
            cell, pins = instances[name]
            if pin == "c2p" and cell.startswith("sg13g2_IOPadOut") and not inverted:
                found.add(pad_port(instances, name))
            elif pin == "A" and (PASS_CELLS.match(cell) or cell.startswith("sg13g2_and2")) and "X" in pins:
                waiting.append((pins["X"], inverted, depth + 1))
            elif pin == "A" and INVERTERS.match(cell) and "Y" in pins:
                waiting.append((pins["Y"], not inverted, depth + 1))
    return found


def read_chain_file(path):
    chains = {}
    for number_, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3:
            raise Miss(f"{path}:{number_}: expected chain, position and instance")
        chain, position = int(fields[0]), int(fields[1])
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise Miss(f"{path}:{number_}: chain {chain} position {position} follows {len(members) - 1}")
        members.append(fields[2])
    if not chains:
        raise Miss(f"{path}: no chains")
    return chains


def chain_ends(instances, nets, chain, members):
    first, last = instances.get(members[0]), instances.get(members[-1])
    if first is None or last is None:
        raise Miss(f"chain {chain}: an end register is not in the netlist")
    start = trace_back(instances, nets, first[1].get("SCD"))
    ends = trace_out(instances, nets, last[1].get("Q"))
    if start is None or start[0] != "port" or len(ends) != 1:
        raise Miss(f"chain {chain}: scan input {start}, scan outputs {sorted(ends)}")
    return start[1], ends.pop()


def write_scan_list(args):
    chains = read_chain_file(args.chains)
    instances, nets = read_netlist(args.netlist)
    lines = ["# chain scan_in scan_out length"]
    for chain, members in sorted(chains.items()):
        scan_in, scan_out = chain_ends(instances, nets, chain, members)
        lines.append(f"chain {chain} {scan_in} {scan_out} {len(members)}")
        print(f"Scan list: chain {chain} from {scan_in} to {scan_out}, {len(members)} registers", flush=True)
    lines.append("# chain position register")
    lines += [f"{chain} {position} {name}" for chain, members in sorted(chains.items())
              for position, name in enumerate(members)]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"Scan list: {args.out}")


def check_chains(args):
    text = need(args.list).read_text().splitlines()
    heads = {int(fields[1]): fields[2:] for fields in (line.split() for line in text) if fields[:1] == ["chain"]}
    body = [line for line in text if not line.startswith("chain ")]
    listing = Path(args.work) / "chain_order.txt"
    listing.write_text("\n".join(body) + "\n")
    chains = read_chain_file(listing)
    if sorted(heads) != sorted(chains):
        raise Miss(f"chain heads {sorted(heads)}, chains {sorted(chains)}")
    instances, nets = read_netlist(args.netlist)
    print(f"Chains: {len(chains)} chains, {sum(map(len, chains.values()))} registers, netlist {args.netlist}",
          flush=True)
    for chain, members in sorted(chains.items()):
        scan_in, scan_out, length = heads[chain]
        if int(length) != len(members):
            raise Miss(f"chain {chain}: length {length} in the head, {len(members)} registers listed")
        previous = ("port", scan_in)
        for position, name in enumerate(members):
            if name not in instances or "SCD" not in instances[name][1]:
                raise Miss(f"chain {chain} position {position}: {name} is no scan register of the netlist")
            source = trace_back(instances, nets, instances[name][1]["SCD"])
            if source != previous:
                raise Miss(f"chain {chain} position {position}: {name} shifts from {source}, listed after {previous}")
            previous = ("Q", name)
        ends = trace_out(instances, nets, instances[members[-1]][1]["Q"])
        if ends != {scan_out}:
            raise Miss(f"chain {chain}: the last register reaches {sorted(ends)}, listed {scan_out}")
        print(f"Chains: chain {chain} shifts {scan_in} through {len(members)} registers to {scan_out}", flush=True)


# Comparison with sign-off

def spef_nets(path):
    """Capacitance unit in pF and each net's total capacitance in pF."""
    unit, names, totals = None, {}, {}
    with open(need(path)) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2]]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                totals[names.get(name, name)] = float(total) * unit
            elif line.startswith("*") and not totals and re.match(r"\*\d+ ", line):
                index, name = line.split()
                names[index] = name
    if unit is None or not totals:
        raise Miss(f"{path}: no capacitance unit or no nets")
    return unit, totals


def signed_off(report, path):
    """A layout file's name as sign-off's report lists its inputs, and the digest recorded there."""
    key = os.path.relpath(os.path.abspath(path), os.getcwd())
    return key, report.get("inputs", {}).get(key)


def signoff_report(args):
    """Sign-off's report, when it was made on the layout that the views were written from."""
    path = need(Path(args.signoff) / "report.json")
    report = json.loads(path.read_text())
    digest = hashlib.sha256(need(args.odb).read_bytes()).hexdigest()
    key, recorded = signed_off(report, args.odb)
    print(f"Sign-off: {path} read {key} {recorded}, the views' is {digest}", flush=True)
    if recorded != digest:
        raise Miss("sign-off checked another layout than the views were written from")
    return report


def check_spef(args):
    signoff_report(args)
    views, reference = Path(args.views), Path(args.signoff) / "parasitics"
    for corner in CORNERS:
        unit, view = spef_nets(views / f"pwmc_chip_{corner}.spef")
        reference_unit, signed = spef_nets(reference / f"{corner}.spef")
        total, signed_total = sum(view.values()), sum(signed.values())
        print(f"SPEF: {corner}, {len(view)} nets, {total:.3f} pF (unit {unit} pF), "
              f"sign-off {len(signed)} nets, {signed_total:.3f} pF (unit {reference_unit} pF)", flush=True)
        if set(view) != set(signed):
            raise Miss(f"{corner}: {len(set(view) ^ set(signed))} nets are in one SPEF only")
        if abs(total - signed_total) > args.tolerance * signed_total:
            raise Miss(f"{corner}: total capacitance {total:.3f} pF, sign-off's {signed_total:.3f} pF")
        largest = sorted(signed, key=signed.get, reverse=True)[:3]
        spread = sorted(signed)[:: max(1, len(signed) // 4)][:4]
        for net in largest + spread:
            print(f"  {net:48} {view[net]:.6f} pF, sign-off {signed[net]:.6f} pF")
            if abs(view[net] - signed[net]) > args.tolerance * max(signed[net], 1e-6):
                raise Miss(f"{corner}: net {net} differs from sign-off's")
    print(f"SPEF: totals and nets within {args.tolerance:.1%} of sign-off's")


def check_slacks(args):
    found = signoff_report(args).get("figures", {})
    timing = timing_figures(args)
    if not timing.is_file():
        raise Miss(f"{timing} is missing: run the timing check first")
    figures = json.loads(timing.read_text())
    print(f"Slacks against sign-off, tolerance {args.tolerance_ps} ps (views / sign-off / difference in ps)")
    for mode in MODES:
        for corner in CORNERS:
            row = []
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in found or corner not in figures.get(mode, {}):
                    raise Miss(f"no {check} slack of {mode} at {corner} from the views or from sign-off")
                mine = figures[mode][corner][check]
                difference = (mine - found[key]) * 1000
                row.append(f"{check} {mine:.4f} / {found[key]:.4f} / {difference:+.2f}")
                if abs(difference) > args.tolerance_ps:
                    print(f"  {mode:4} {corner:16} " + "   ".join(row))
                    raise Miss(f"{mode} at {corner}: {check} {difference:+.1f} ps off sign-off's")
            print(f"  {mode:4} {corner:16} " + "   ".join(row), flush=True)
    for check in ("setup", "hold"):
        mine = min(figures[mode][corner][check] for mode in MODES for corner in CORNERS)
        key = f"{check}_slack_ns"
        if key not in found:
            raise Miss(f"sign-off report has no {key}")
        print(f"  worst {check}: {mine:.4f} ns, sign-off {found[key]:.4f} ns")
        if abs(mine - found[key]) * 1000 > args.tolerance_ps:
            raise Miss(f"worst {check} {mine:.4f} ns, sign-off's {found[key]:.4f} ns")


# Bad inputs, on which each check must fail

def bad_gds(args, folder):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(need(args.gds)))
    index = layout.find_layer(*SEAL_RING_LAYER)
    if index is not None:
        layout.clear_layer(index)
    args.gds = args.final = str(folder / "no_seal_ring.gds")
    layout.write(args.gds)
    return "a copy of the GDS without its seal ring"


def bad_lef(args, folder):
    text = need(args.lef).read_text()
    cut = re.sub(r"\n  PIN pwm_b\[7\]\n.*?\n  END pwm_b\[7\]\n", "\n", text, flags=re.S)
    if cut == text:
        raise Miss("no pin pwm_b[7] to delete")
    args.lef = str(folder / "no_pwm_b7.lef")
    Path(args.lef).write_text(cut)
    return "a copy of the LEF with pin pwm_b[7] deleted"


def swapped_views(args, folder, kind, wrong):
    """A views folder whose slow corner file of this kind is the fast corner's."""
    views = folder / "views"
    views.mkdir(exist_ok=True)
    for path in Path(args.views).iterdir():
        target = views / path.name
        if target.is_symlink() or target.exists():
            target.unlink()
        if path.is_file():
            source = path.with_name(path.name.replace("slow_1p08V_125C", wrong)) if path.name.endswith(kind) else path
            target.symlink_to(source.resolve())
    args.views = str(views)
    return f"the {wrong} {kind} in place of slow_1p08V_125C"


def bad_liberty(args, folder):
    work = folder / "work"
    work.mkdir(exist_ok=True)
    shutil.copy(need(Path(args.work) / "timing.json"), work)
    args.work = str(work)
    return swapped_views(args, folder, ".lib", "fast_1p32V_m40C")


def bad_spef(args, folder):
    return swapped_views(args, folder, ".spef", "typ_1p20V_25C")


def bad_slacks(args, folder):
    """Time the functional mode at the slow corner with the typical SPEF."""
    description = swapped_views(args, folder, ".spef", "typ_1p20V_25C")
    work = folder / "work"
    work.mkdir(exist_ok=True)
    figures = json.loads(need(Path(args.work) / "timing.json").read_text())
    views = Path(args.views)
    lines = run_tool(["sta", "-no_init", "-threads", "4", "-exit"], "views_timing.tcl", work / "timing_func_slow.log",
                     VIEW_LIBS=" ".join(corner_libs(args.libs)["slow_1p08V_125C"]),
                     VIEW_NETLIST=need(views / "pwmc_chip.v").resolve(), VIEW_TOP="pwmc_chip",
                     VIEW_SDC=need(views / "func.sdc").resolve(),
                     VIEW_SPEF=(views / "pwmc_chip_slow_1p08V_125C.spef").resolve())
    for line in lines:
        if line[0] in ("setup", "hold"):
            figures["func"]["slow_1p08V_125C"][line[0]] = number(line[1], line[0])
    (work / "timing.json").write_text(json.dumps(figures, indent=1) + "\n")
    args.work = str(work)
    return description + ", timed"


def bad_chains(args, folder):
    lines = need(args.list).read_text().splitlines()
    at = lines.index(next(line for line in lines if line.startswith("1 10 ")))
    first, second = lines[at].split(), lines[at + 1].split()
    lines[at], lines[at + 1] = f"1 10 {second[2]}", f"1 11 {first[2]}"
    args.list = str(folder / "swapped_chains.txt")
    Path(args.list).write_text("\n".join(lines) + "\n")
    return "a copy of the list with positions 10 and 11 of chain 1 swapped"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=".", help="folder for logs and figures")
    parser.add_argument("--self-test", action="store_true", help="run the check on a bad input, where it must fail")
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--final", required=True, help="the flow's final GDS")
    gds.add_argument("--die-def", required=True)
    gds.add_argument("--report", help="sign-off report.json whose GDS this must be")

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--tech-lef", required=True)
    lef.add_argument("--die-def", required=True)
    lef.add_argument("--pads", type=int, default=72)
    lef.add_argument("--tool", required=True, help="layout tool command")

    for name in ("timing", "liberty", "spef", "slacks"):
        command = commands.add_parser(name)
        command.add_argument("--views", required=True)
        command.add_argument("--libs", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"))
        command.add_argument("--threads", type=int, default=4)
        if name == "liberty":
            command.add_argument("--tolerance-ps", type=float, default=20.0)
        if name in ("spef", "slacks"):
            command.add_argument("--signoff", required=True, help="sign-off output folder")
            command.add_argument("--odb", required=True, help="the layout database the views were written from")
        if name == "spef":
            command.add_argument("--tolerance", type=float, default=0.001, help="relative")
        if name == "slacks":
            command.add_argument("--tolerance-ps", type=float, default=10.0)
        if name in ("timing", "slacks"):
            command.add_argument("--func-sdc", default="func.sdc", help="functional SDC of the grade, in the views")

    scan_list = commands.add_parser("scan-list")
    scan_list.add_argument("--chains", required=True)
    scan_list.add_argument("--netlist", required=True)
    scan_list.add_argument("--out", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("--list", required=True)
    chains.add_argument("--netlist", required=True)

    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)
    checks = {"gds": (check_gds, bad_gds), "lef": (check_lef, bad_lef), "timing": (check_timing, None),
              "liberty": (check_liberty, bad_liberty), "spef": (check_spef, bad_spef),
              "slacks": (check_slacks, bad_slacks), "scan-list": (write_scan_list, None),
              "chains": (check_chains, bad_chains)}
    check, spoil = checks[args.command]
    name = args.command + (" self-test" if args.self_test else "")
    try:
        if args.self_test:
            if spoil is None:
                raise Miss("this step has no self-test")
            folder = Path(args.work) / "selftest" / args.command
            folder.mkdir(parents=True, exist_ok=True)
            description = spoil(args, folder)
            print(f"{name}: {description}, where the check must fail", flush=True)
            try:
                check(args)
            except Miss as miss:
                print(f"{name}: the check failed as it must: {miss}")
            else:
                raise Miss(f"the check passed on {description}")
        else:
            check(args)
    except Miss as miss:
        print(f"{name}: FAIL, {miss}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"{name}: FAIL, {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
    print(f"{name}: PASS", flush=True)


if __name__ == "__main__":
    main()
