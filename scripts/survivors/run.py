#!/usr/bin/env python3
"""Survivor proofs."""

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
import types
from concurrent.futures import ThreadPoolExecutor, as_completed

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

FF_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
            "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff", "$sr"}
RESET_PORTS = {"$aldff": "ALOAD", "$aldffe": "ALOAD", "$adff": "ARST", "$adffe": "ARST"}

ENGINES = {
    "dprove": "read_aiger model.aig; print_stats; strash; dprove -v",
    "pdr": "read_aiger model.aig; print_stats; strash; scleanup; scorr; dc2; print_stats; pdr",
    "bmc": "read_aiger model.aig; print_stats; strash; bmc3 -F {frames}",
    "unroll": "read_aiger model.aig; print_stats; strash; frames -i -F {frames}; strash; print_stats; orpos; "
              "iprove",
}

ENGINE_NAMES = {"dprove": "sequential equivalence", "pdr": "property directed reachability",
                "bmc": "bounded model check", "unroll": "unrolled"}

# Units: wrapper top, wrapper file, RTL modules, wires kept through elaboration
UNITS = {
    "pred": ("survivor_pred", "pred.sv", ["pwmc_clock_gate", "carrier", "cubic_pred"], []),
    "position": ("survivor_position", "position.sv",
                 ["pwmc_clock_gate", "carrier", "rate_tracker", "hist_bank", "coef_bank", "bank_xbar",
                  "fir_lane", "asrc_sched", "asrc"], ["u_asrc.position_frac"]),
    "sched": ("survivor_sched", "sched.sv", ["pwmc_clock_gate", "asrc_sched"], []),
    "rate": ("survivor_rate", "rate.sv", ["pwmc_clock_gate", "rate_tracker"], []),
    "regs": ("survivor_regs", "regs.sv", ["pwmc_clock_gate", "pwmc_sync", "reg_file"], []),
    "ring": ("survivor_ring", "ring.sv", ["pwmc_clock_gate", "pwmc_sync", "pwmc_reset_sync", "ring_if", "reg_file"],
             []),
    "lane": ("survivor_lane", "lane.sv", ["pwmc_clock_gate", "carrier", "asrc_sched", "fir_lane"], []),
    "edge": ("survivor_edge", "edge.sv",
             ["pwmc_clock_gate", "carrier", "cubic_pred", "newton_solver", "requant", "edge_gen", "edge_path"],
             []),
}

# Units that keep the clock gate cells, so that a mutation can sit on a cell's pin
CELL_UNITS = {"lane"}

DESIGNS = {}

# Rate tracker registers that the reciprocal lemma compares, beside the outputs
RATE_STATE = ["age", "event_age", "primed", "history_count", "period", "period_carry", "offset", "error",
              "limit_low", "limit_high", "limit_timeout", "remainder", "instant_age", "instant_base", "product",
              "multiplier", "result_valid", "result_index", "result_fraction", "reciprocal", "job", "step",
              "filter_pending", "filter_seeded", "instant_pending"]

RING_CUTS = ["read_request", "commit", "notice_pending", "read_live", "length", "address", "word_out"]

# Survivors by their mutation, as sign-off's report words it, and how each is proved
SURVIVORS = {
    "predictor-compare": {
        "mutation": {"file": "cubic_pred.sv", "what": "u_core.u_carrier.carrier_count[7]", "change": "stuck at 0",
                     "text": "carrier_count == 9'd256", "logic": "u_core.u_edge_path.u_pred.shift",
                     "type": "$eq", "pin": "A", "bit": 7, "width": 9},
        "unit": "pred", "instance": "u_pred", "units": ["pred"],
        "control": {"pin": "A", "bit": 6, "mode": "const0",
                    "text": "carrier_count[6] stuck at 0 on the same $eq, a match at 320"},
        "argument": [
            ("checked", "survivor", "the carrier and the predictor equal the mutant at every output of the "
             "predictor, for every input and reset sequence, both clock gate models in the miter"),
            ("words", None, "the wrapper brings out every output of the predictor, and every other unit sees the "
             "predictor only through them, so the chip runs the same, cycle by cycle"),
        ],
    },
    "fraction-hold": {
        "mutation": {"file": "rate_tracker.sv", "what": "u_core.u_rate_tracker.pos_frac[8]", "change": "inverted",
                     "text": "end else if (window_open) begin", "logic": "u_core.u_rate_tracker.pos_frac",
                     "type": "$mux", "pin": "A", "bit": 8, "width": 9},
        "unit": "position", "instance": "u_rate_tracker", "units": ["position"],
        "control": {"pin": "B", "bit": 8, "mode": "inv",
                    "text": "pos_frac[8] inverted on the load path of the same $mux"},
        "argument": [
            ("checked", "miter", "the carrier, rate tracker and converter equal the mutant at every rate "
             "tracker output but pos_frac and at the converter's position_frac register, on a model with one "
             "clock, no latch and no macro left"),
            ("checked", "fact", "pos_frac reaches no register but its own and u_asrc.position_frac"),
            ("words", None, "so every unit sees the same values, and the chip runs the same, cycle by cycle"),
        ],
    },
    "reciprocal-hold": {
        "mutation": {"file": "rate_tracker.sv", "what": "u_core.u_rate_tracker.reciprocal[0]",
                     "change": "stuck at 1", "text": "if (step == STEP_LIMITS) begin",
                     "logic": "u_core.u_rate_tracker.reciprocal", "type": "$mux", "pin": "A", "bit": 0,
                     "width": 20},
        "unit": "rate", "instance": "u_rate_tracker", "units": ["rate"],
        "control": {"pin": "B", "bit": 0, "mode": "const1",
                    "text": "reciprocal[0] stuck at 1 on the load path of the same $mux"},
        "argument": [
            ("checked", "survivor", "the rate tracker equals the mutant at every output and in every register "
             "but reciprocal[0], every input and reset free, both clock gate models in the miter. Bit 0 may "
             "differ only while the tracker is unlocked and idle, while a seeded filter job waits with no "
             "position job pending, or in the filter job's limits step, which reloads it"),
            ("words", None, "the hold path is taken only at a seed, which finds the tracker unlocked and idle, and "
             "the seeded filter job starts at the limits step in the next cycle, before any position job can "
             "read the reciprocal. The wrapper brings out every output of the rate tracker, and every other "
             "unit sees it only through them, so the chip runs the same"),
        ],
    },
    "pending-clear": {
        "mutation": {"file": None, "what": "bit 2 of 'and'", "change": "stuck at 0", "text": None,
                     "logic": "u_core.u_asrc.u_sched.sample_pending", "type": "$and", "pin": "Y", "bit": 2,
                     "width": 8},
        "unit": "sched", "instance": "u_sched", "units": ["sched"],
        "control": {"bank": 0, "text": "bit 2 of bank 0's clearing $and stuck at 0"},
        "argument": [
            ("checked", "survivor", "the schedule equals the mutant at every output, for every carrier count "
             "and input sequence, both clock gate models in the miter"),
            ("words", None, "the wrapper brings out every output of the schedule, and the converter sees it "
             "only through them, so the chip runs the same"),
        ],
    },
    "fetch-response": {
        "mutation": {"file": "reg_file.sv", "what": "u_core.u_reg_file.rsp_rdata[2]", "change": "inverted",
                     "text": "state <= FETCH;", "logic": "u_core.u_reg_file.rsp_rdata", "type": "$mux",
                     "pin": "B", "bit": 2, "width": 16},
        "unit": "regs", "instance": "u_reg_file", "units": ["regs", "ring"],
        "control": {"offset": 1, "source": "end else if (execute) begin", "type": "$mux", "pin": "B", "bit": 2,
                    "width": 16, "mode": "inv", "logic": "rsp_rdata",
                    "text": "bit 2 of the read response inverted"},
        "argument": [
            ("checked", "lemma A", "the mutant register file equals the original at every output but "
             "rsp_rdata, in its state, and in rsp_rdata whenever the state is not FETCH, every input and "
             "reset free"),
            ("checked", "lemma B", "in the original, with both clocks free and the frame parser cut to free "
             "inputs, the ring interface never has store_response set while the register file is in FETCH"),
            ("checked", "fact", "rsp_rdata reaches no register but its own and u_ring_if.buffer, and "
             "reaches the buffer only through the B input of a $mux selected by store_response"),
            ("words", None, "so, by induction over the edges of both clocks, the ring interface takes the "
             "same rsp_rdata in both designs, stays equal, and sends the register file the same requests, "
             "and the pins are equal"),
        ],
    },
    "lane-gate": {
        "mutation": {"file": "pwmc_clock_gate.sv", "what": "u_core.u_asrc.u_sched.lane_enable[0]",
                     "change": "stuck at 1", "text": None, "logic": None, "type": None, "pin": None, "bit": None,
                     "width": None, "port": "GATE", "cell": "u_core.u_asrc.g_lane[0].u_lane.u_clock_gate.u_cell"},
        "unit": "lane", "instance": "u_lane", "units": ["lane"],
        "control": {"cell": "u_result_gate.u_cell",
                    "text": "GATE of lane 0's result gate stuck at 1, behind the same lane gate"},
        "argument": [
            ("checked", "bound A", "from reset release, with the carrier, the schedule of three lanes and lane 0 "
             "from reset and every other input free, the lane's outputs are equal in every cycle up to 448 "
             "(count 64 of the second period) and every register is equal at cycle 448"),
            ("checked", "bound B", "the same run with the mutation switched on only at cycle 448, after a whole "
             "period of free inputs, keeps the outputs equal up to cycle 832 and every register equal at "
             "cycle 832, one period later"),
            ("words", None, "the carrier runs free from reset, so the schedule and the lane's registers on the "
             "ungated clock repeat with the period of 384 cycles, and at count 64 of every later period the "
             "lane holds a state that the original reaches at cycle 448, since each gated register is loaded "
             "anew in every period or, like extra_coef, holds a value it can hold at cycle 448. By induction "
             "over periods both designs are equal at count 64 of every period and the outputs are equal in "
             "every cycle. The wrapper brings out every output of the lane, and the converter sees the lane "
             "only through them"),
        ],
    },
    "store-reset": {
        "mutation": {"file": "requant.sv", "what": "u_core.u_edge_path.u_requant.store", "change": "is never reset",
                     "text": None, "logic": None, "type": None, "pin": None, "bit": None, "width": None},
        "unit": "edge", "instance": "u_edge_path.u_requant", "units": ["edge"],
        "control": {"register": "collect", "text": "collect never reset, in the same module"},
        "argument": [
            ("checked", "bound", "from reset release, the unreset store word free, every other register "
             "loaded by reset, and the solver's edge_time cut to a free input after its fan-in was seen to hold "
             "no cell of the requantizer, the pins are equal in every cycle up to 1,920 and every register is "
             "equal at cycle 1,920, which the unrolled frames were seen to reach"),
            ("checked", "fact", "every register of the carrier and the edge path is loaded by the core "
             "reset, but the mutant's store word, the wrapper's start flag and the clock gate latches"),
            ("checked", "sanity", "the same check ending at cycle 100 fails, so the register comparison "
             "sees the store word"),
            ("words", None, "so a reset of any length at any time leaves both designs in the start state of "
             "the bounded check, and the outputs during it are those of its first frame. From cycle 1,920 on "
             "both hold the same state and run the same until the next reset, so the pins are equal for every "
             "reset sequence. The wrapper brings out every output of the edge path"),
        ],
    },
}

# Survivors known here that have no proof, each with the reason
UNPROVED = {
    "clamp-clear": {
        "mutation": {"file": "reg_file.sv", "what": "u_core.u_reg_file.clamp_clear[5]", "change": "inverted",
                     "text": "~clamp_clear", "logic": "u_core.u_reg_file.clamp_seen", "type": "$not",
                     "pin": "A", "bit": 5, "width": 8},
        "reason": "not equivalent: clamp_seen[5] no longer holds once clamp_status[5] falls, so a STATUS read "
                  "after channel 5 leaves the rails returns bit 13 clear, and irq_n rises with only that "
                  "clamp enabled. A bench case can catch it",
    },
}

ASSUMPTIONS = ("scan_en and test_mode held at 0 (functional mode), the clock gate cell acting as cells.v models it "
               "(latch open while CLK is low), inputs from other units free, and the SRAM macros as pins only")

print_lock = threading.Lock()


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def say(text=""):
    with print_lock:
        print(text, flush=True)


def fail(text):
    say("FAIL  " + text)
    sys.exit(1)


# Tools
def run_tool(command, cwd, log, limit):
    # Limit the CPU time too, so that a tool left behind by an interrupted run still stops
    command = ["prlimit", f"--cpu={int(limit) + 10}", "--"] + command
    environment = dict(os.environ, TMPDIR="/tmp")
    start = time.monotonic()
    with open(os.path.join(cwd, log), "w") as output:
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - start


def yosys(script, cwd, log, limit=600):
    with open(os.path.join(cwd, log.replace(".log", ".ys")), "w") as handle:
        handle.write(script)
    # Stop on a port met at the wrong width, as in a lemma's hand-cut bus after a register changes size.
    # Yosys only warns, and the proof then fails at frame 0 on the bits left free, with no word of why.
    return run_tool(["yosys", "-q", "-e", "Resizing cell port", "-l", log, log.replace(".log", ".ys")], cwd,
                    log + ".out", limit)


def template(name, **values):
    text = open(os.path.join(HERE, name)).read()
    values.setdefault("HERE", HERE)
    for key, value in values.items():
        text = text.replace("@" + key + "@", str(value))
    left = re.findall(r"@[A-Z]+@", text)
    if left:
        raise RuntimeError(f"{name}: no value for {' '.join(left)}")
    return text


STAGES = {"K-step": "k-induction", "Latch-corr": "latch correspondence",
          "Fraiging": "latch correspondence and fraiging", "Min-reg": "retiming", "Forward": "retiming",
          "Sequential": "sequential cleanup"}


def abc_result(engine, text):
    frame = re.search(r"asserted in frame (\d+)", text)
    if frame:
        return "differs", int(frame.group(1)), ENGINE_NAMES[engine]
    if engine == "dprove" and "Networks are equivalent" in text:
        method = "sequential equivalence"
        stages = [line.split()[0].rstrip(":") for line in text.split("Networks are equivalent")[0].splitlines()
                  if re.match(r"^[A-Z][\w-]+.*Latches =", line)]
        if stages and stages[-1] in STAGES:
            method = STAGES[stages[-1]]
        if "using interpolation" in text:
            method = "interpolation"
        return "proved", None, method
    if engine == "dprove" and re.search(r"Networks are (NOT EQUIVALENT|not equivalent)", text):
        return "differs", None, ENGINE_NAMES[engine]
    if engine == "pdr" and "Property proved." in text:
        return "proved", None, ENGINE_NAMES[engine]
    if engine == "unroll" and re.search(r"^UNSATISFIABLE", text, re.M):
        return "proved", None, ENGINE_NAMES[engine]
    if engine == "unroll" and re.search(r"^SATISFIABLE", text, re.M):
        return "differs", None, ENGINE_NAMES[engine]
    return "undecided", None, ENGINE_NAMES[engine]


def abc(engine, cwd, limit, frames=0):
    code, seconds = run_tool(["yosys-abc", "-c", ENGINES[engine].format(frames=frames)], cwd, "abc.log", limit)
    text = open(os.path.join(cwd, "abc.log")).read()
    status, frame, method = abc_result(engine, text)
    if code is None:
        status = "timeout"
    elif code != 0:
        status = "error"
    if engine == "unroll":
        method = f"{frames} frames unrolled"
    return status, frame, method, seconds


# Report
REPORT_ROW = re.compile(
    r"^(?:(?P<file>\S+?\.s?v):(?P<line>\d+): )?(?P<what>.*?) (?P<change>inverted|stuck at 0|stuck at 1|"
    r"is never reset)(?: in '(?P<text>.*)')?(?: at pin (?P<port>\w+) of (?P<cell>\S+))?"
    r"(?:, in the logic of (?P<logic>\S+))?"
    r"(?: \(Yosys's (?P<type>\$\w+), pin (?P<pin>\w+), bit (?P<bit>\d+) of (?P<width>\d+)\))?$")
MODES = {"inverted": "inv", "stuck at 0": "const0", "stuck at 1": "const1", "is never reset": "reset"}
SIGNATURE = ("file", "what", "change", "text", "port", "cell", "logic", "type", "pin", "bit", "width")


def read_report(folder):
    path = os.path.join(folder, "mutants.csv")
    if not os.path.exists(path):
        fail(f"no sign-off mutant report at {path}: run the sign-off mutant check first")
    rows = {}
    with open(path) as handle:
        for entry in csv.DictReader(handle):
            rows[int(entry["number"])] = entry
    return rows


def parse_row(number, entry):
    match = REPORT_ROW.match(entry["change"])
    if not match:
        return None
    row = match.groupdict()
    row["number"] = number
    row["mode"] = MODES[row["change"]]
    row["line"] = int(row["line"]) if row["line"] else None
    for key in ("bit", "width"):
        row[key] = int(row[key]) if row[key] else None
    signal_match = re.match(r"^(\S+?)(?:\[(\d+)\])?$", row["what"])
    row["signal"], row["index"] = None, None
    if signal_match and "." in row["what"]:
        row["signal"] = signal_match.group(1)
        row["index"] = int(signal_match.group(2)) if signal_match.group(2) else None
    return row


def signature(row):
    values = dict(row, file=os.path.basename(row["file"]) if row["file"] else None)
    return tuple(values.get(key) for key in SIGNATURE)


def identify(rows):
    """Name each of sign-off's survivors by its mutation, and list those that have no proof here."""
    known = {signature(entry["mutation"]): name for name, entry in SURVIVORS.items()}
    unproved = {signature(entry["mutation"]): name for name, entry in UNPROVED.items()}
    found, strangers = {}, []
    for number, entry in sorted(rows.items()):
        if entry["draw"] != "all" or entry["verdict"] != "survived":
            continue
        row = parse_row(number, entry)
        name = known.get(signature(row)) if row else None
        if name in found:
            strangers.append(f"survivor {number} ({name}) has no proof here: it repeats the mutation of "
                             f"{found[name]['number']}")
        elif name is None and row and signature(row) in unproved:
            other = unproved[signature(row)]
            strangers.append(f"survivor {number} ({other}) has no proof here, {UNPROVED[other]['reason']}")
        elif name is None:
            strangers.append(f"survivor {number} has no proof here, its mutation is not known: {entry['change']}")
        else:
            found[name] = row
    return found, strangers


# Netlists
class Netlist:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, []).append((name, index))
        self.readers = {}
        self.drivers = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                output = cell.get("port_directions", {}).get(port) == "output"
                for position, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if output:
                        self.drivers[bit] = (cell_name, port, position)
                    else:
                        self.readers.setdefault(bit, []).append((cell_name, port, position))

    def signal_bits(self, name):
        return [bit for bit, entries in self.names.items() if any(entry[0] == name for entry in entries)]

    def local_names(self, bit, prefix):
        found = []
        for name, index in self.names.get(bit, []):
            if name.startswith(prefix + "."):
                found.append((name[len(prefix) + 1:], index))
        return found

    def is_register(self, cell_name):
        cell = self.cells[cell_name]
        return cell["type"] in FF_TYPES or not cell["type"].startswith("$")

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        return [bit for port, bits in cell["connections"].items()
                if directions.get(port) == "output" for bit in bits if not isinstance(bit, str)]

    def forward(self, bits, guard=None):
        """Registers reached within one cycle, each with whether every path to it passed the guard."""
        reached = {}
        seen = set()
        work = [(bit, False) for bit in bits]
        while work:
            bit, guarded = work.pop()
            if (bit, guarded) in seen:
                continue
            seen.add((bit, guarded))
            for cell_name, port, _ in self.readers.get(bit, []):
                cell = self.cells[cell_name]
                if self.is_register(cell_name):
                    reached.setdefault(cell_name, set()).add(guarded)
                    continue
                passed = guarded
                if guard and cell["type"] == "$mux" and port == "B" and cell["connections"]["S"][0] in guard:
                    passed = True
                for out in self.outputs(cell_name):
                    work.append((out, passed))
        return reached

    def reaches_signal(self, cell_name, prefix, leaf):
        seen = set()
        work = list(self.outputs(cell_name))
        while work:
            bit = work.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if any(name == leaf for name, _ in self.local_names(bit, prefix)):
                return True
            for reader, _, _ in self.readers.get(bit, []):
                if self.is_register(reader):
                    if any(name == leaf for q in self.cells[reader]["connections"].get("Q", [])
                           for name, _ in self.local_names(q, prefix)):
                        return True
                    continue
                work.extend(self.outputs(reader))
        return False

    def backward_registers(self, bits):
        found = set()
        seen = set()
        work = list(bits)
        while work:
            bit = work.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            driver = self.drivers.get(bit)
            if not driver:
                continue
            cell_name = driver[0]
            if self.is_register(cell_name):
                found.add(bit)
                continue
            cell = self.cells[cell_name]
            for port, port_bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "input":
                    work.extend(port_bits)
        return found

    def register_q(self, prefix, leaf):
        cells = []
        for cell_name, cell in self.cells.items():
            if cell["type"] in FF_TYPES and "Q" in cell["connections"]:
                q = cell["connections"]["Q"]
                if any(name == leaf for name, _ in self.local_names(q[0], prefix)):
                    cells.append(cell_name)
        return cells


def source_parts(cell):
    return [part for part in cell["attributes"].get("src", "").split("|") if part]


def width_of(cell, pin):
    return len(cell["connections"][pin])


def candidates(netlist, prefix, row):
    """Cells that fit the report's description of the mutation."""
    found = []
    leaf = row["logic"].split(".")[-1] if row.get("logic") else None
    if row["mode"] == "reset":
        return netlist.register_q(prefix, row["signal"].split(".")[-1])
    for cell_name, cell in netlist.cells.items():
        if cell["type"] != row["type"] or row["pin"] not in cell["connections"]:
            continue
        parts = source_parts(cell)
        if row["file"]:
            if not any(part.startswith(f"{row['file']}:{row['line']}.") for part in parts):
                continue
        elif parts:
            continue
        if width_of(cell, row["pin"]) != row["width"]:
            continue
        if row["signal"] and cell.get("port_directions", {}).get(row["pin"]) == "input":
            bit = cell["connections"][row["pin"]][row["bit"]]
            wanted = (row["signal"].split(".")[-1], row["index"] if row["index"] is not None else 0)
            if wanted not in netlist.local_names(bit, prefix):
                continue
        if leaf and not netlist.reaches_signal(cell_name, prefix, leaf):
            continue
        found.append(cell_name)
    return sorted(found)


def select_indices(netlist, cell_name, bit, prefix, leaf):
    """Bits of the logic's register read by the select of the mux that takes the cell's output bit."""
    target = netlist.cells[cell_name]["connections"]["Y"][bit]
    selects = []
    for reader, port, _ in netlist.readers.get(target, []):
        if netlist.cells[reader]["type"] == "$mux" and port in ("A", "B"):
            selects.extend(netlist.cells[reader]["connections"]["S"])
    indices = set()
    for q in netlist.backward_registers(selects):
        for name, index in netlist.local_names(q, prefix):
            if name == leaf:
                indices.add(index)
    return indices


def chain_position(netlist, cells):
    """Place of each register in a shift chain, 0 at the head, which is fed from outside the chain."""
    outputs = {tuple(netlist.cells[cell]["connections"]["Q"]): cell for cell in cells}
    feeds = {}
    for cell in cells:
        source = outputs.get(tuple(netlist.cells[cell]["connections"]["D"]))
        if source:
            feeds[source] = cell
    heads = [cell for cell in cells if tuple(netlist.cells[cell]["connections"]["D"]) not in outputs]
    if len(heads) != 1:
        return None
    order = [heads[0]]
    while order[-1] in feeds:
        order.append(feeds[order[-1]])
    return {cell: place for place, cell in enumerate(order)} if len(order) == len(cells) else None


class SignoffNetlist:
    """Sign-off's netlist with every mutant behind a select bit."""

    def __init__(self, path):
        self.text = open(path).read()
        match = re.search(r"signoff_select\s+\S+\s*\(\s*\.on\((\S+?)\)", self.text)
        if not match:
            raise RuntimeError(f"{path}: no mutant select")
        self.select = match.group(1)
        self.assigns = dict(re.findall(r"^\s*assign (\S+) = (.*);$", self.text, re.M))
        self.widths = {name: (int(high) + 1 if high else 1)
                       for high, name in re.findall(r"^\s*reg (?:\[(\d+):0\] )?(\S+);$", self.text, re.M)}
        self.blocks = re.findall(r"always @\(posedge (\S+?), negedge (\S+?)\)\n\s+if \(!\2\) (\S+) <= .*?;\n"
                                 r"\s+else \3 <= (.*?);", self.text)

    def mutant(self, number):
        token = f"{self.select}[{number}]"
        lines = [(left, right) for left, right in self.assigns.items() if token in right]
        if len(lines) != 1:
            return None
        left, right = lines[0]
        token = re.escape(token)
        forms = [("inv", rf"^(\S+?)(?:\[(\d+)\])? \^ {token}$"),
                 ("const0", rf"^(\S+?)(?:\[(\d+)\])? & ~\({token}\)$"),
                 ("const1", rf"^(\S+?)(?:\[(\d+)\])? \| {token}$")]
        for mode, pattern in forms:
            match = re.match(pattern, right)
            if match:
                bit = int(match.group(2)) if match.group(2) else 0
                if mode == "const1" and any(block[1] == left for block in self.blocks):
                    mode = "reset"
                return {"mode": mode, "bit": bit, "wire": left}
        return None

    def cone_registers(self, expression, depth=40):
        found = set()
        seen = set()
        work = [(expression, 0)]
        while work:
            text, level = work.pop()
            for name, index in re.findall(r"(_\d+_)(?:\[(\d+)(?::\d+)?\])?", text):
                if name in self.widths:
                    found.add((name, int(index) if index else None))
                elif name not in seen and level < depth and name in self.assigns:
                    seen.add(name)
                    work.append((self.assigns[name], level + 1))
        return found

    def select_indices(self, wire, width):
        muxes = [right for right in self.assigns.values() if re.match(r"^\S+ \? ", right)
                 and re.search(rf"\b{re.escape(wire)}\b", right.split(" ? ", 1)[1])]
        if len(muxes) != 1:
            return None
        registers = {}
        for name, index in self.cone_registers(muxes[0].split(" ? ", 1)[0]):
            if self.widths[name] == width and index is not None:
                registers.setdefault(name, set()).add(index)
        return list(registers.values())[0] if len(registers) == 1 else None

    def chain_position(self, wire):
        block = [entry for entry in self.blocks if entry[1] == wire]
        if len(block) != 1:
            return None, None
        clock, _, register, _ = block[0]
        width = self.widths.get(register)
        group = {entry[2]: entry[3] for entry in self.blocks
                 if entry[0] == clock and self.widths.get(entry[2]) == width}
        feeds = {}
        heads = []
        for name, data in group.items():
            sources = sorted({token for token in re.findall(r"_\d+_", data) if token in group and token != name})
            if len(sources) > 1:
                return None, None
            if sources:
                feeds[sources[0]] = name
            else:
                heads.append(name)
        if len(heads) != 1:
            return None, None
        order = [heads[0]]
        while order[-1] in feeds:
            order.append(feeds[order[-1]])
        if len(order) != len(group):
            return None, None
        return order.index(register), len(order)


# Mutations
def mutate_command(netlist, cell_name, mode, pin=None, bit=None):
    cell = netlist.cells[cell_name]
    if mode == "reset":
        pin = RESET_PORTS.get(cell["type"])
        if not pin:
            raise RuntimeError(f"{cell_name} is a {cell['type']}, which has no reset to take away")
        polarity = int(cell["parameters"].get(pin + "_POLARITY", "1"), 2)
        mode, bit = ("const1" if polarity == 0 else "const0"), 0
    return f"mutate -mode {mode} -module gate -cell {cell_name} -port \\{pin} -portbit {bit}"


def locate_pin(label, row, chip, unit, signoff, plan):
    """Find the cell whose input pin the report names, in the chip and in the unit."""
    found = signoff.mutant(row["number"])
    if not found or found["mode"] != row["mode"] or found["bit"] != 0:
        fail(f"survivor {label}: sign-off's netlist does not make {row['change']} a single bit behind select bit "
             f"{row['number']}")
    # Read the driving signal under its own block, which the unit's wrapper holds as u_sched
    chip_prefix, leaf = row["signal"].rsplit(".", 1)
    unit_prefix = chip_prefix.rsplit(".", 1)[-1]
    unit_cell = plan["instance"] + "." + row["cell"].split("." + plan["instance"] + ".", 1)[-1]
    wanted = (leaf, row["index"] if row["index"] is not None else 0)
    for netlist, cell_name, prefix in ((chip, row["cell"], chip_prefix), (unit, unit_cell, unit_prefix)):
        cell = netlist.cells.get(cell_name)
        if not cell or len(cell["connections"].get(row["port"], [])) != 1:
            fail(f"survivor {label}: no cell {cell_name} with a one-bit pin {row['port']}")
        if wanted not in netlist.local_names(cell["connections"][row["port"]][0], prefix):
            fail(f"survivor {label}: pin {row['port']} of {cell_name} is not driven by {row['what']}")
    if chip.cells[row["cell"]]["type"] != unit.cells[unit_cell]["type"]:
        fail(f"survivor {label}: the unit's cell differs from the chip's in its type")
    return row["cell"], unit_cell, mutate_command(unit, unit_cell, row["mode"], row["port"], 0)


def resolve(netlist, cells, row, prefix, hint):
    """Pick the one cell that sign-off mutated among those that fit the report's text."""
    if row["mode"] == "reset":
        places = chain_position(netlist, cells)
        if places is None or hint[1] != len(cells):
            return []
        return [cell for cell, place in places.items() if place == hint[0]]
    leaf = row["logic"].split(".")[-1]
    return [cell for cell in cells if select_indices(netlist, cell, row["bit"], prefix, leaf) == hint]


def locate(label, row, chip, unit, signoff, plan):
    found = signoff.mutant(row["number"])
    if not found:
        fail(f"survivor {label}: sign-off's netlist has no single change behind select bit {row['number']}")
    if found["mode"] != row["mode"] or (row["bit"] is not None and found["bit"] != row["bit"]):
        fail(f"survivor {label}: sign-off's netlist makes {found['mode']} bit {found['bit']}, "
             f"the report says {row['change']} bit {row['bit']}")
    chip_prefix = (row["logic"] or row["signal"]).rsplit(".", 1)[0]
    unit_prefix = plan["instance"]
    chip_cells = candidates(chip, chip_prefix, row)
    unit_cells = candidates(unit, unit_prefix, row)
    if len(chip_cells) > 1:
        if row["mode"] == "reset":
            hint = signoff.chain_position(found["wire"])
            where = f"word {hint[1] - 1 - hint[0]} of {hint[1]}" if hint[0] is not None else None
        else:
            hint = signoff.select_indices(found["wire"], len(chip.signal_bits(row["logic"])))
            where = f"the one whose mux is selected by {row['logic'].split('.')[-1]} bits {sorted(hint)}" \
                if hint else None
        if not where:
            fail(f"survivor {label}: {len(chip_cells)} cells fit the report, and sign-off's netlist "
                 "does not tell which one it changed")
        chip_cells = resolve(chip, chip_cells, row, chip_prefix, hint)
        unit_cells = resolve(unit, unit_cells, row, unit_prefix, hint)
        row["where"] = where
    if len(chip_cells) != 1 or len(unit_cells) != 1:
        fail(f"survivor {label}: the mutation fits {len(chip_cells)} cells of the chip and {len(unit_cells)} "
             "of the unit, not exactly one each, so it cannot be applied exactly to the current RTL")
    chip_cell, unit_cell = chip.cells[chip_cells[0]], unit.cells[unit_cells[0]]
    for key in ("type", "parameters"):
        if chip_cell[key] != unit_cell[key]:
            fail(f"survivor {label}: the unit's cell differs from the chip's in its {key}")
    if source_parts(chip_cell)[:1] != source_parts(unit_cell)[:1]:
        fail(f"survivor {label}: the unit's cell comes from other source text than the chip's")
    return chip_cells[0], unit_cells[0], mutate_command(unit, unit_cells[0], row["mode"], row["pin"], row["bit"])


def check_line(path, line, text):
    lines = open(path).read().splitlines()
    squeeze = lambda value: re.sub(r"\s+", " ", value).strip()
    return 0 < line <= len(lines) and squeeze(text) in squeeze(lines[line - 1])


# Checks
ONE_CLOCK = ("select -assert-none t:$_DLATCH_* t:$_DFF_N_* t:$_DFFSR_*\n"
             "select -assert-count 1 t:$_DFF_P_ %x:+[C]:1 w:* %i")


class Result:
    def __init__(self, status, seconds, frame=None, method=None, note=""):
        self.status, self.seconds, self.frame, self.method, self.note = status, seconds, frame, method, note


def build_model(folder, name, limit, **values):
    os.makedirs(folder, exist_ok=True)
    code, seconds = yosys(template(name, **values), folder, "model.log", limit)
    if code is None:
        return Result("timeout", seconds, note="while building the model")
    if code != 0:
        return Result("error", seconds, note=f"yosys failed, see {os.path.join(folder, 'model.log')}")
    return Result("built", seconds)


def prove(folder, engine, limit, built, frames=0):
    if built.status != "built":
        return built
    if built.seconds >= limit:
        return Result("timeout", built.seconds, note="while building the model")
    status, frame, method, seconds = abc(engine, folder, limit - built.seconds, frames)
    return Result(status, built.seconds + seconds, frame, method)


def miter_check(folder, unit, mutation, clocks, engine, limit, frames=0):
    built = build_model(folder, "miter.ys", limit, DESIGN=DESIGNS[unit], TOP=UNITS[unit][0], MUTATE=mutation,
                        CLOCKS=clocks, ASSERT=ONE_CLOCK if clocks == "async2sync" else "")
    return prove(folder, engine, limit, built, frames)


def fetch_check(folder, mutation, fetch, limit):
    built = build_model(folder, "fetch_lemma.ys", limit, DESIGN=DESIGNS["regs"], MUTATE=mutation, FETCH=fetch,
                        ASSERT=ONE_CLOCK)
    return prove(folder, "dprove", limit, built)


def store_check(folder, state, engine, limit, frames=0):
    cuts = " ".join(f"w:u_ring.u_ring_if.{name}" for name in RING_CUTS)
    built = build_model(folder, "store_lemma.ys", limit, DESIGN=DESIGNS["ring"], STATE=state, CUTS=cuts)
    return prove(folder, engine, limit, built, frames)


def reciprocal_check(folder, mutation, engine, limit):
    state = " ".join(f"w:u_rate_tracker.{name}" for name in RATE_STATE)
    built = build_model(folder, "reciprocal_lemma.ys", limit, DESIGN=DESIGNS["rate"], MUTATE=mutation, STATE=state)
    return prove(folder, engine, limit, built)


def flush_check(folder, mutation, free, last, engine, limit):
    frames = 2 * last + 4
    built = build_model(folder, "flush.ys", limit, DESIGN=DESIGNS["edge"], MUTATE=mutation, FREE=free, LAST=last,
                        FRAMES=frames)
    return prove(folder, engine, limit, built, frames)


def lane_check(folder, mutation, switch, last, engine, limit):
    frames = 2 * last + 4
    built = build_model(folder, "lane.ys", limit, DESIGN=DESIGNS["lane"], MUTATE=mutation, SWITCH=switch,
                        LAST=last, FRAMES=frames)
    return prove(folder, engine, limit, built, frames)


def bench_text(ports, clocks, inputs, cycles, stream_length):
    plain = lambda name: re.sub(r"\W", "_", name)
    escaped = lambda name: name if re.fullmatch(r"\w+", name) else "\\" + name + " "
    lines = ["`timescale 1ps/1ps", "", "module bench;", ""]
    connections = []
    for name, port in ports.items():
        width = len(port["bits"])
        if port["direction"] == "input":
            value = inputs.get(name, 0) if isinstance(inputs.get(name, 0), int) else 0
            lines.append(f"  reg [{width - 1}:0] in_{plain(name)} = {value};")
            connections.append(f".{escaped('in_' + name)}(in_{plain(name)})")
        else:
            lines.append(f"  wire [{width - 1}:0] gold_{plain(name)}, gate_{plain(name)};")
            connections.append(f".{escaped('gold_' + name)}(gold_{plain(name)})")
            connections.append(f".{escaped('gate_' + name)}(gate_{plain(name)})")
    lines += ["  wire trigger;", "  integer seed = 1;", "  integer cycle = 0;", "  integer position = 0;",
              "  integer bit_index;",
              f"  reg stream [0:{max(stream_length, 1) - 1}];", ""]
    lines.append("  miter dut (" + ", ".join(connections + [".trigger(trigger)"]) + ");")
    lines += ["", "  // Pulse the reset, whose flops take it on an edge", "  initial begin", "    #1;",
              "    in_rst_n = 1'b0;"]
    if stream_length:
        lines.append('    $readmemb("stream.txt", stream);')
    lines.append("  end")
    for name, (half, first) in clocks.items():
        lines += ["", "  initial begin", f"    #{first};", "    forever begin",
                  f"      in_{name} = 1'b1;", f"      #{half};", f"      in_{name} = 1'b0;", f"      #{half};",
                  "    end", "  end"]
    lines += ["", "  always @(negedge in_clk) begin"]
    for name, port in ports.items():
        if port["direction"] == "output":
            gold, gate = f"gold_{plain(name)}", f"gate_{plain(name)}"
            lines.append(f"    for (bit_index = 0; bit_index < {len(port['bits'])}; bit_index = bit_index + 1)")
            lines.append(f"      if (({gold}[bit_index] ^ {gate}[bit_index]) === 1'b1) begin")
            lines.append(f'        $display("DIFFERS at cycle %0d on {name}[%0d]", cycle, bit_index);')
            lines.append("        $finish;")
            lines.append("      end")
    for name, port in ports.items():
        if port["direction"] == "input" and inputs.get(name) == "random":
            width = len(port["bits"])
            words = ", ".join(["$random(seed)"] * ((width + 31) // 32))
            lines.append(f"    in_{plain(name)} = {{{words}}};")
        elif port["direction"] == "input" and isinstance(inputs.get(name), tuple):
            # Pulse the input once every so many cycles
            lines.append(f"    in_{plain(name)} = (cycle % {inputs[name][1]}) == {inputs[name][1] - 1};")
    lines += ["    cycle = cycle + 1;", "    if (cycle == 50)", "      in_rst_n = 1'b1;",
              f"    if (cycle == {cycles}) begin", f'      $display("EQUAL for {cycles} cycles");',
              "      $finish;", "    end", "  end"]
    if stream_length:
        lines += ["", "  always @(posedge in_ring_clk) begin", "    #20000;",
                  f"    in_ring_sdi = (position < {stream_length}) ? stream[position] : 1'b1;",
                  "    position = position + 1;", "  end"]
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def simulation_check(folder, unit, ports, mutation, clocks, inputs, cycles, stream, limit):
    built = build_model(folder, "miter.ys", limit, DESIGN=DESIGNS[unit], TOP=UNITS[unit][0], MUTATE=mutation,
                        CLOCKS="clk2fflogic", ASSERT="")
    if built.status != "built":
        return built
    with open(os.path.join(folder, "stream.txt"), "w") as handle:
        handle.write("\n".join(str(bit) for bit in stream) + "\n")
    with open(os.path.join(folder, "bench.v"), "w") as handle:
        handle.write(bench_text(ports, clocks, inputs, cycles, len(stream)))
    code, seconds = run_tool(["iverilog", "-g2012", "-o", "bench.vvp", "bench.v", "miter.v"], folder,
                             "compile.log", limit)
    if code != 0:
        return Result("error", built.seconds + seconds, note=f"iverilog failed, see {folder}/compile.log")
    code, more = run_tool(["vvp", "-n", "bench.vvp"], folder, "simulation.log", limit)
    seconds += more + built.seconds
    text = open(os.path.join(folder, "simulation.log")).read()
    match = re.search(r"DIFFERS at cycle (\d+) on (\S+)", text)
    if match:
        return Result("differs", seconds, int(match.group(1)), "simulation", f"on {match.group(2)}")
    if code is None:
        return Result("timeout", seconds)
    return Result("equal" if "EQUAL for" in text else "error", seconds, method="simulation")


def register_names(netlist, cell_name):
    q = netlist.cells[cell_name]["connections"].get("Q") or netlist.outputs(cell_name)
    return {name for name, _ in netlist.names.get(q[0], []) if not name.startswith("$")} or {cell_name}


def register_wire(netlist, cell_name):
    """The one public wire that holds the register's output."""
    q = netlist.cells[cell_name]["connections"]["Q"]
    names = [name for name, _ in netlist.names.get(q[0], []) if not name.startswith("$")
             and all(bit in netlist.signal_bits(name) for bit in q)]
    if not names:
        raise RuntimeError(f"{cell_name} drives no named wire")
    return min(names, key=len)


def matches(names, entries):
    return any(name == entry or name.startswith(entry + "[") for name in names for entry in entries)


def fanout_check(chip, signal, allowed, guard=None, guarded=()):
    start = time.monotonic()
    guard_bits = set(chip.signal_bits(guard)) if guard else None
    reached = chip.forward(chip.signal_bits(signal), guard_bits)
    names = {cell: register_names(chip, cell) for cell in reached}
    wrong = sorted({min(names[cell]) for cell in reached if not matches(names[cell], allowed)})
    open_paths = sorted({min(names[cell]) for cell, guards in reached.items()
                         if matches(names[cell], guarded) and False in guards})
    seconds = time.monotonic() - start
    kinds = sorted({entry for cell in reached for entry in allowed if matches(names[cell], [entry])})
    summary = f"{len(reached)} registers reached, all of {' and '.join(kinds)}"
    if wrong:
        return Result("fails", seconds,
                      note=f"{len(reached)} registers reached, also {', '.join(wrong[:4])}")
    if open_paths:
        return Result("fails", seconds, note=f"{', '.join(open_paths[:4])} reached without {guard}")
    return Result("holds", seconds, method="netlist query", note=summary)


def reset_check(unit, reset):
    """Every register is loaded by the reset, but the start flag and the clock gate latches."""
    start = time.monotonic()
    reset_bits = unit.signal_bits(reset)
    loaded, latches, others = 0, 0, []
    for cell_name, cell in unit.cells.items():
        if cell["type"] not in FF_TYPES:
            continue
        if cell["type"] == "$aldff" and cell["connections"]["ALOAD"][0] in reset_bits:
            loaded += 1
        elif cell["type"] == "$dlatch" and any(os.path.basename(part.split(":")[0]) == "cells.v"
                                               for part in source_parts(cell)):
            latches += 1
        elif not register_names(unit, cell_name) <= {"started"}:
            others.append(sorted(register_names(unit, cell_name))[0])
    seconds = time.monotonic() - start
    if others:
        return Result("fails", seconds, note=f"not loaded by {reset}: {', '.join(sorted(others)[:4])}")
    return Result("holds", seconds, method="netlist query",
                  note=f"{loaded} registers loaded by {reset}, {latches} clock gate latches and the start flag")


# Plan
class Check:
    def __init__(self, kind, expect, action, estimate, method="", part=""):
        self.kind, self.part, self.expect, self.action = kind, part, expect, action
        self.estimate, self.method = estimate, method
        self.survivor, self.number, self.result = None, None, None

    @property
    def short(self):
        return f"{self.kind} {self.number}{self.part}"

    @property
    def name(self):
        return f"{self.short} ({self.survivor})"

    @property
    def folder(self):
        return os.path.join(self.survivor, self.kind + ("_" + self.part if self.part else ""))

    @property
    def passed(self):
        wanted = {"proved": ("proved", "holds"), "differs": ("differs",)}[self.expect]
        return self.result is not None and self.result.status in wanted


WORDS = {"survivor": ("PROVED", "NOT PROVED"), "miter": ("PROVED", "NOT PROVED"), "bound": ("HOLDS", "NOT PROVED"),
         "lemma": ("HOLDS", "NOT PROVED"), "fact": ("HOLDS", "FAILS"),
         "control": ("DIFFERS", "NOT SHOWN TO DIFFER"), "sibling": ("REACHED", "NOT REACHED"),
         "sanity": ("DIFFERS", "NOT SHOWN TO DIFFER")}


def verdict(check):
    result = check.result
    good, bad = WORDS[check.kind]
    word = good if check.passed else bad
    where = ""
    if result.frame is not None:
        where = f" at {'cycle' if result.method == 'simulation' else 'frame'} {result.frame}"
    details = [part for part in (check.method, result.method, result.note) if part]
    if not check.passed and result.status not in ("proved", "holds", "differs"):
        reasons = {"timeout": "time limit reached", "undecided": "undecided", "equal": "no difference seen",
                   "error": "tool error", "fails": "fails"}
        details.insert(0, reasons.get(result.status, result.status))
    details.append(f"{result.seconds:.1f} s")
    return f"{check.name}: {word}{where} ({', '.join(details)})"


def plan(name, run):
    info = run.located[name]
    if name == "predictor-compare":
        ports = run.units["pred"].ports
        inputs = {port_name: "random" for port_name, port in ports.items() if port["direction"] == "input"}
        inputs.update(clk=0, rst_n=1, audio_run=1)
        checks = [
            Check("survivor", "proved", lambda folder: miter_check(
                folder, "pred", info["mutate"], "clk2fflogic", "dprove", 300), 10),
            Check("control", "differs", lambda folder: simulation_check(
                folder, "pred", ports, info["control"], {"clk": (3571, 2000)}, inputs, 3000, [], 300), 8),
        ]
    elif name == "fraction-hold":
        checks = [
            Check("miter", "proved", lambda folder: miter_check(
                folder, "position", info["mutate"], "async2sync", "dprove", 600), 40),
            Check("fact", "proved", lambda folder: fanout_check(
                run.chip, "u_core.u_rate_tracker.pos_frac",
                ["u_core.u_rate_tracker.pos_frac", "u_core.u_asrc.position_frac"]), 0),
            Check("control", "differs", lambda folder: miter_check(
                folder, "position", info["control"], "async2sync", "bmc", 600, 200), 30),
        ]
    elif name == "reciprocal-hold":
        checks = [
            Check("survivor", "proved", lambda folder: reciprocal_check(folder, info["mutate"], "dprove", 300), 5),
            Check("control", "differs", lambda folder: simulation_check(
                folder, "rate", run.units["rate"].ports, info["control"], {"clk": (3571, 2000)},
                {"carrier_count": "random", "rst_n": 1, "frame_event": ("every", 600)}, 6000, [], 300), 10),
        ]
    elif name == "pending-clear":
        checks = [
            Check("survivor", "proved", lambda folder: miter_check(
                folder, "sched", info["mutate"], "clk2fflogic", "dprove", 300), 5),
            Check("control", "differs", lambda folder: miter_check(
                folder, "sched", info["control"], "clk2fflogic", "bmc", 300, 200), 5),
        ]
    elif name == "fetch-response":
        clocks = {"clk": (3571, 2000), "ring_clk": (40000, 40001)}
        checks = [
            Check("lemma", "proved", lambda folder: fetch_check(
                folder, info["mutate"], run.states["FETCH"], 300), 5, part="A"),
            Check("lemma", "proved", lambda folder: store_check(
                folder, run.states["FETCH"], "pdr", 900), 60, part="B"),
            Check("fact", "proved", lambda folder: fanout_check(
                run.chip, "u_core.u_reg_file.rsp_rdata",
                ["u_core.u_reg_file.rsp_rdata", "u_core.u_ring_if.buffer"],
                "u_core.u_ring_if.store_response", ["u_core.u_ring_if.buffer"]), 0),
            Check("control", "differs", lambda folder: simulation_check(
                folder, "ring", run.units["ring"].ports, info["control_ring"], clocks, {"rst_n": 1},
                4000, run.ring_stream, 300), 10),
            Check("control", "differs", lambda folder: fetch_check(
                folder, info["control"], run.states["FETCH"], 300), 5, "lemma A on the control", part="A"),
            Check("sibling", "differs", lambda folder: store_check(
                folder, run.states["IDLE"], "pdr", 600), 5, "lemma B with IDLE for FETCH", part="B"),
        ]
    elif name == "lane-gate":
        checks = [
            Check("bound", "proved", lambda folder: lane_check(
                folder, info["mutate"], 0, 448, "unroll", 600), 15, part="A"),
            Check("bound", "proved", lambda folder: lane_check(
                folder, info["mutate"], 448, 832, "unroll", 600), 25, part="B"),
            Check("control", "differs", lambda folder: lane_check(
                folder, info["control"], 0, 448, "bmc", 600), 15),
        ]
    elif name == "store-reset":
        checks = [
            Check("bound", "proved", lambda folder: flush_check(
                folder, info["mutate"], info["free"], 1920, "unroll", 900), 200),
            Check("fact", "proved", lambda folder: reset_check(run.units["edge"], "core_rst_n"), 0),
            Check("sanity", "differs", lambda folder: flush_check(
                folder, info["mutate"], info["free"], 100, "unroll", 600), 30,
                "the same check ending at cycle 100"),
            Check("control", "differs", lambda folder: flush_check(
                folder, info["control"], info["control_free"], 1920, "bmc", 600), 100),
        ]
    else:
        raise RuntimeError(f"no plan for survivor {name}")
    for check in checks:
        check.survivor, check.number = name, run.numbers[name]
    return checks


# Set-up
def git(*arguments, binary=False):
    result = subprocess.run(["git", "-C", ROOT] + list(arguments), capture_output=True, text=not binary)
    return result.stdout if result.returncode == 0 else None


def tracked(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    if relative.startswith(".."):
        return None
    return relative if (git("ls-files", "--", relative) or "").strip() else None


def read_source(relative):
    """A file of the repository as committed, or as it is on disk where git does not hold it."""
    if tracked(os.path.join(ROOT, relative)):
        return git("show", f"HEAD:{relative}", binary=True)
    return open(os.path.join(ROOT, relative), "rb").read()


def copy_rtl(source, target):
    """Copy the RTL folder, from the commit where git holds it, else as it is on disk."""
    relative = tracked(source)
    if not relative:
        shutil.copytree(source, target)
        return f"{shown(source)}, which git does not hold,", []
    os.makedirs(target)
    archive = git("archive", "HEAD", relative, binary=True)
    subprocess.run(["tar", "-x", "-C", target, f"--strip-components={len(relative.split(os.sep))}"],
                   input=archive, check=True)
    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = git("status", "--porcelain", "--", relative).split("\n")
    return f"{relative} at commit {commit}", [line[3:] for line in changed if line.strip()]


def digests(folder):
    return {name: hashlib.sha256(open(os.path.join(folder, name), "rb").read()).hexdigest()
            for name in sorted(os.listdir(folder)) if name.endswith((".sv", ".v"))}


def compare_rtl(mine, theirs):
    """Names of the files in which the copy and sign-off's inputs differ, each with how."""
    problems = []
    for name in sorted(set(mine) | set(theirs)):
        if name not in theirs:
            problems.append(f"{name} is not in sign-off's design")
        elif name not in mine:
            problems.append(f"{name} is missing here")
        elif mine[name] != theirs[name]:
            problems.append(f"{name} differs")
    return problems


def elaborate(work, rtl, name, top, sources, library, exposed):
    folder = os.path.join(work, "elaborated", name)
    shutil.rmtree(folder, ignore_errors=True)
    # Copy the RTL in under sign-off's folder name, so that source names read as in sign-off's netlist
    shutil.copytree(os.path.join(work, rtl), os.path.join(folder, rtl))
    script = template("elaborate.ys", TOP=top, SOURCES=" ".join(sources), LIBRARY=" ".join(library), INCLUDE=rtl,
                      EXPOSE="expose " + " ".join(f"w:{wire}" for wire in exposed) if exposed else "")
    code, seconds = yosys(script, folder, "elaborate.log", 300)
    if code != 0:
        fail(f"elaboration of {top} failed, see {folder}/elaborate.log")
    return os.path.join(folder, "design.il"), os.path.join(folder, "design.json")


def same_netlist(mine, theirs, top):
    first = json.load(open(mine))["modules"][top]
    second = json.load(open(theirs))["modules"][top]
    keys = ("type", "parameters", "connections")
    equal = sum(1 for name, cell in first["cells"].items()
                if name in second["cells"] and all(cell[key] == second["cells"][name][key] for key in keys))
    same = equal == len(first["cells"]) == len(second["cells"]) and \
        first["netnames"].keys() == second["netnames"].keys()
    return same, equal, len(second["cells"])


def state_values(path):
    return {name: int(value) for name, value in
            re.findall(r"localparam logic \[1:0\] (IDLE|EXECUTE|FETCH)\s*= 2'd(\d)", open(path).read())}


def ring_stream():
    sys.path.insert(0, os.path.join(ROOT, "model"))
    from pwmc_model import ring
    return ring.idle(40) + ring.read_frame(0, ring.CONTROL, 2) + ring.idle(400) + \
        ring.read_frame(0, ring.PERIOD, 1) + ring.idle(200)


def main():
    parser = argparse.ArgumentParser(description="Prove that sign-off's surviving mutants change no output.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "survivors"),
                        help="work folder, emptied first (default build/survivors)")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                        help="RTL folder that sign-off's report was made on (default rtl)")
    parser.add_argument("--report", default=os.path.join(ROOT, "build", "signoff", "pwmc_140", "mutants"),
                        help="sign-off's mutant folder (default build/signoff/pwmc_140/mutants)")
    parser.add_argument("--only", help="survivors to run, by sign-off's number or by name, with commas between "
                        "them, e.g. 15,fraction-hold")
    parser.add_argument("--jobs", type=int, default=4, help="tools run at once, one core each (default 4)")
    args = parser.parse_args()

    run = types.SimpleNamespace()
    run.work = os.path.abspath(args.work)
    started = time.monotonic()

    # Name sign-off's survivors by their mutations
    rows = read_report(args.report)
    found, strangers = identify(rows)
    run.numbers = {name: row["number"] for name, row in found.items()}
    names = sorted(found, key=lambda name: run.numbers[name])
    known = ", ".join(f"{run.numbers[name]} ({name})" for name in names) or "none"
    report_name = shown(os.path.join(args.report, "mutants.csv"))
    if strangers:
        say(f"FAIL  sign-off's survivors with a proof here: {known}, the others fail ({report_name})")
        for text in strangers:
            say(f"FAIL  {text}")
    else:
        say(f"PASS  sign-off's survivors are known mutations: {known} ({report_name})")
    if args.only:
        by_number = {str(number): name for name, number in run.numbers.items()}
        wanted = [value.strip() for value in args.only.split(",")]
        unknown = [value for value in wanted if value not in by_number and value not in found]
        if unknown:
            fail(f"no survivor {', '.join(unknown)}, the survivors are "
                 f"{', '.join(f'{run.numbers[name]} ({name})' for name in names)}")
        chosen = {by_number.get(value, value) for value in wanted}
        names = [name for name in names if name in chosen]

    # Take the design file from sign-off's own list of inputs
    report_json = os.path.join(os.path.dirname(os.path.abspath(args.report)), "report.json")
    if not os.path.exists(report_json):
        fail(f"no {report_json}, so the RTL of sign-off's run cannot be compared")
    inputs = json.load(open(report_json)).get("inputs", {})
    design_files = [name for name in inputs if name.endswith(".json")]
    if len(design_files) != 1:
        fail(f"{report_json} lists {len(design_files)} design files, not one")
    design_text = read_source(design_files[0])
    if hashlib.sha256(design_text).hexdigest() != inputs[design_files[0]]:
        fail(f"{design_files[0]} differs from the one sign-off read")
    design = json.loads(design_text)
    folders = {os.path.dirname(name) for name in design["files"]}
    if len(folders) != 1:
        fail(f"{design_files[0]} takes its RTL from {len(folders)} folders, not one")
    rtl = folders.pop()

    # Copy the RTL under sign-off's folder name
    marker = os.path.join(run.work, ".survivors")
    if os.path.isdir(run.work) and os.listdir(run.work) and not os.path.exists(marker):
        fail(f"{run.work} holds other files, so it is not emptied: give another --work")
    shutil.rmtree(run.work, ignore_errors=True)
    os.makedirs(run.work)
    open(marker, "w").close()
    source = os.path.abspath(args.rtl)
    if not os.path.isdir(source):
        fail(f"no RTL folder {args.rtl}")
    origin, changed = copy_rtl(source, os.path.join(run.work, rtl))
    say(f"PASS  {origin} copied to {os.path.join(run.work, rtl)}")
    if changed:
        say(f"note  the working tree differs from the commit in {', '.join(changed)}, which is not proved")
    theirs = {os.path.basename(name): inputs.get(name) for name in design["files"]}
    problems = compare_rtl(digests(os.path.join(run.work, rtl)), theirs)
    if problems:
        fail(f"sign-off's report was made on other RTL than {args.rtl} ({', '.join(problems)}): run its mutant "
             "check again, or give the RTL folder it was made on")
    say(f"PASS  sign-off's report was made on this RTL ({len(design['files'])} files of {design_files[0]}, "
        f"read as {rtl})")

    # Elaborate the chip and the units
    library = [os.path.join(HERE, "macros.v")]
    jobs = {"chip": (design["top"], design["files"], library + [os.path.join(HERE, "cells.v")], [])}
    for unit_name in sorted({unit for name in names for unit in SURVIVORS[name]["units"]}):
        top, wrapper, modules, exposed = UNITS[unit_name]
        sources = [f"{rtl}/{module}.sv" for module in modules] + [os.path.join(HERE, wrapper)]
        # Keep the clock gate cells as boxes where a mutation sits on a pin
        if unit_name in CELL_UNITS:
            jobs[unit_name] = (top, sources, library + [os.path.join(HERE, "cells.v")], exposed)
        else:
            jobs[unit_name] = (top, [os.path.join(HERE, "cells.v")] + sources, library, exposed)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        built = {unit_name: pool.submit(elaborate, run.work, rtl, unit_name, *job)
                 for unit_name, job in jobs.items()}
        built = {unit_name: future.result() for unit_name, future in built.items()}
    for unit_name, (rtlil, netlist) in built.items():
        DESIGNS[unit_name] = rtlil
    say(f"PASS  {', '.join(sorted(unit for unit in built if unit != 'chip'))} and the chip elaborate with every "
        "input port connected")
    run.chip = Netlist(built["chip"][1], design["top"])
    run.units = {unit_name: Netlist(built[unit_name][1], UNITS[unit_name][0])
                 for unit_name in built if unit_name != "chip"}
    signoff_json = os.path.join(args.report, "rtl.json")
    if not os.path.exists(signoff_json):
        fail(f"no {signoff_json}, so the chip read here cannot be compared with sign-off's")
    same, equal, count = same_netlist(built["chip"][1], signoff_json, design["top"])
    if not same:
        fail(f"the chip read here differs from sign-off's netlist ({equal} of {count} cells equal)")
    say(f"PASS  the chip read here equals sign-off's netlist, cell for cell ({count} cells)")

    # Find each mutation
    signoff = SignoffNetlist(os.path.join(args.report, "mutated.v"))
    run.located = {}
    run.states = state_values(os.path.join(run.work, rtl, "reg_file.sv"))
    if set(run.states) != {"IDLE", "EXECUTE", "FETCH"}:
        fail("reg_file.sv no longer gives IDLE, EXECUTE and FETCH as 2-bit localparams")
    run.ring_stream = ring_stream()
    for name in names:
        entry = SURVIVORS[name]
        row = found[name]
        label = f"{row['number']} ({name})"
        if row["file"] and os.path.dirname(row["file"]) != rtl:
            fail(f"survivor {label}: sign-off's report places it in {row['file']}, outside {rtl}")
        if row["file"] and not check_line(os.path.join(run.work, row["file"]), row["line"], row["text"] or ""):
            fail(f"survivor {label}: {row['file']} line {row['line']} no longer holds '{row['text']}'")
        unit = run.units[entry["unit"]]
        if row.get("cell"):
            chip_cell, unit_cell, command = locate_pin(label, row, run.chip, unit, signoff, entry)
        else:
            chip_cell, unit_cell, command = locate(label, row, run.chip, unit, signoff, entry)
        info = {"mutate": command}
        control = entry["control"]
        if name in ("predictor-compare", "fraction-hold", "reciprocal-hold"):
            info["control"] = mutate_command(unit, unit_cell, control["mode"], control["pin"], control["bit"])
        elif name == "pending-clear":
            prefix, leaf = entry["instance"], row["logic"].split(".")[-1]
            bank_bits = {2 * control["bank"], 2 * control["bank"] + 1}
            banks = [cell for cell in candidates(unit, prefix, row)
                     if select_indices(unit, cell, row["bit"], prefix, leaf) == bank_bits]
            if len(banks) != 1:
                fail(f"control {label}: {len(banks)} cells fit bank {control['bank']}")
            info["control"] = mutate_command(unit, banks[0], "const0", "Y", row["bit"])
        elif name == "fetch-response":
            # Place the control one line below the survivor, where the read response is loaded
            line = row["line"] + control["offset"]
            if not check_line(os.path.join(run.work, row["file"]), line, control["source"]):
                fail(f"control {label}: {row['file']} line {line} does not hold '{control['source']}'")
            synthetic = dict(control, file=row["file"], line=line, logic=f"x.{control['logic']}", signal=None,
                             index=None)
            for key, netlist in (("control", unit), ("control_ring", run.units["ring"])):
                cells = candidates(netlist, "u_reg_file", synthetic)
                if len(cells) != 1:
                    fail(f"control {label}: {len(cells)} cells fit {control['text']}")
                info[key] = mutate_command(netlist, cells[0], control["mode"], control["pin"], control["bit"])
            control = dict(control, text=f"{control['text']} ({row['file']}:{line}, $mux pin B)")
        elif name == "lane-gate":
            cell = f"{entry['instance']}.{control['cell']}"
            if unit.cells.get(cell, {}).get("type") != unit.cells[unit_cell]["type"]:
                fail(f"control {label}: the unit has no clock gate cell {cell}")
            info["control"] = mutate_command(unit, cell, "const1", row["port"], 0)
            info["mutate"] = command + " -ctrl mutation_on 1 1"
            info["control"] += " -ctrl mutation_on 1 1"
        elif name == "store-reset":
            cells = unit.register_q(entry["instance"], control["register"])
            if len(cells) != 1:
                fail(f"control {label}: {len(cells)} registers are named {control['register']}")
            info["control"] = mutate_command(unit, cells[0], "reset")
            info["free"] = register_wire(unit, unit_cell)
            info["control_free"] = register_wire(unit, cells[0])
        run.located[name] = info
        place = f"{row['file']}:{row['line']}" if row["file"] else "no source line"
        pin = f" pin {row['pin']} bit {row['bit']} of {row['width']}," if row["pin"] else ","
        kind = row["type"] or ("cell" if row.get("cell") else "register")
        if row.get("cell"):
            pin = f" {unit.cells[unit_cell]['type']} pin {row['port']},"
        say(f"mutant {label}: {place}, {kind}{pin} {row['what']} {row['change']}"
            f"{', ' + row['where'] if row.get('where') else ''}")
        say(f"  sign-off's cell {chip_cell}, the unit's cell {unit_cell}: {command.split(' -module')[0]}"
            f"{command.split('-cell ' + unit_cell)[1]}")
        say(f"  control: {control['text']}")

    # Print the arguments
    say(f"assumptions: {ASSUMPTIONS}")
    for name in names:
        number = run.numbers[name]
        say(f"argument {number} ({name}):")
        for kind, check, text in SURVIVORS[name]["argument"]:
            if kind == "checked":
                check_kind, _, part = check.partition(" ")
                say(f"  checked ({check_kind} {number}{part}): {text}")
            else:
                say(f"  in words: {text}")

    # Run the checks
    checks = [check for name in names for check in plan(name, run)]
    say(f"running {len(checks)} checks, {args.jobs} at once")

    def perform(check):
        try:
            check.result = check.action(os.path.join(run.work, check.folder))
        except Exception as error:
            check.result = Result("error", 0.0, note=str(error))
        say("  " + verdict(check))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(perform, check) for check in sorted(checks, key=lambda check: -check.estimate)]
        for future in as_completed(futures):
            future.result()

    # Summary
    say("summary:")
    failures = 0
    for name in names:
        own = [check for check in checks if check.survivor == name]
        parts = [check for check in own if check.kind in ("survivor", "miter", "bound", "lemma", "fact")]
        for check in parts:
            say(verdict(check))
        if len(parts) > 1:
            proved = all(check.passed for check in parts)
            seconds = sum(check.result.seconds for check in parts)
            labels = [check.short for check in parts]
            say(f"survivor {run.numbers[name]} ({name}): {'PROVED' if proved else 'NOT PROVED'} "
                f"({', '.join(labels[:-1])} and {labels[-1]}, {seconds:.1f} s)")
        for check in own:
            if check not in parts:
                say(verdict(check))
        failures += sum(1 for check in own if not check.passed)
    for text in strangers:
        say(f"FAIL  {text}")
    elapsed = time.monotonic() - started
    if strangers:
        say(f"FAIL  {len(strangers)} survivors have no proof here, and {failures} of {len(checks)} checks did "
            f"not end as they must ({elapsed:.0f} s)")
        sys.exit(1)
    if failures:
        say(f"FAIL  {failures} of {len(checks)} checks did not end as they must ({elapsed:.0f} s)")
        sys.exit(1)
    say(f"PASS  every survivor proved and every control seen to differ ({elapsed:.0f} s, {args.jobs} at once)")


if __name__ == "__main__":
    main()
