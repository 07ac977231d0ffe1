#!/usr/bin/env python3
"""Front end unit test."""

import argparse
import os
import random
import shlex
import shutil
import subprocess
import sys
import time
from bisect import bisect_left
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from pwmc_model import frontend as model  # noqa: E402

HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "frontend" / "unit"
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
SOURCES = [
    ROOT / "rtl" / "pwmc_sync.sv",
    ROOT / "rtl" / "pwmc_reset_sync.sv",
    ROOT / "rtl" / "pwmc_clock_gate.sv",
    ROOT / "rtl" / "tdm_rx.sv",
    ROOT / "rtl" / "sample_cdc.sv",
    ROOT / "rtl" / "rate_tracker.sv",
    CELLS / "sg13g2_udp.v",
    CELLS / "sg13g2_stdcell.v",
    HERE / "tb_frontend.sv",
]
TOP = "tb_frontend"

CLK_PERIOD = 7142
BCLK_PERIOD = {48: 162760, 96: 81380, 192: 40690}

KIND_BCLK_RISE = 0
KIND_BCLK_FALL = 1
KIND_CORE_RESET = 2
KIND_RX_RESET = 3
KIND_END = 9

# Latency spread allowed across restarts, in core cycles
SPREAD_LIMIT = 1.0

# Wall time allowed for one simulation, in seconds
SIMULATION_TIMEOUT = 900


class Stimulus:
    """Pin activity of one run, kept both for the bench and for the model."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.clk_offset = 1000 + 2 * self.random.randrange(CLK_PERIOD // 2)
        self.edges = []
        self.halves = []
        self.fsync = []
        self.sd0 = []
        self.sd1 = []
        self.frame_start = {}
        self.controls = []
        self.next_edge = 100001 + 2 * self.random.randrange(50000)
        self.end_ps = None

    def edge(self, period, fsync, sd0, sd1):
        assert period % 2 == 0 and self.next_edge % 2 == 1
        self.edges.append(self.next_edge)
        self.halves.append(period // 2)
        self.fsync.append(fsync)
        self.sd0.append(sd0)
        self.sd1.append(sd1)
        self.next_edge += period

    def frames(self, count, rate, fsync_width=1, length=model.FRAME_EDGES, early=None):
        """Send count frames of random samples, the middle one cut to early edges if given."""
        period = BCLK_PERIOD[rate]
        for index in range(count):
            samples = [self.random.randrange(-(1 << 23), 1 << 23) for _ in range(model.CHANNELS)]
            filler = self.random.randrange(256)
            line0, line1 = model.frame_bits(samples, filler)
            edges = early if early is not None and index == count // 2 else length
            self.frame_start[model.frame_word(samples)] = self.next_edge
            for position in range(edges):
                bit0 = line0[position] if position < model.FRAME_EDGES else self.random.randrange(2)
                bit1 = line1[position] if position < model.FRAME_EDGES else self.random.randrange(2)
                self.edge(period, 1 if position < fsync_width else 0, bit0, bit1)

    def pause(self, duration_ps):
        self.next_edge += duration_ps - duration_ps % 2

    def now(self):
        return self.next_edge

    def pulse(self, kind, at_ps, width_ps):
        self.controls.append((at_ps | 1, kind, 0))
        self.controls.append(((at_ps + width_ps) | 1, kind, 1))

    def release(self, kind, at_ps):
        self.controls.append((at_ps | 1, kind, 1))

    def finish(self):
        """Move every control change off the bclk edges and close the run."""
        edges = set(self.edges)
        moved = []
        for at_ps, kind, value in self.controls:
            while at_ps in edges:
                at_ps += 2
            moved.append((at_ps, kind, value))
        self.controls = moved
        self.end_ps = (self.next_edge + 50000) | 1

    def clock_edges(self):
        count = (self.end_ps + 100000 - self.clk_offset) // CLK_PERIOD + 1
        return [self.clk_offset + CLK_PERIOD * index for index in range(count)]

    def write(self, path):
        lines = []
        for index, at_ps in enumerate(self.edges):
            pins = (self.fsync[index] << 2) | (self.sd1[index] << 1) | self.sd0[index]
            lines.append((at_ps - self.halves[index], 1, KIND_BCLK_FALL, pins))
            lines.append((at_ps, 2, KIND_BCLK_RISE, 0))
        for at_ps, kind, value in self.controls:
            lines.append((at_ps, 0, kind, value))
        lines.append((self.end_ps, 3, KIND_END, 0))
        lines.sort()
        with open(path, "w") as handle:
            for at_ps, _, kind, value in lines:
                handle.write(f"{at_ps} {kind} {value}\n")

    def resets(self, kind):
        """(fall, rise) pairs of a reset source, with the initial assertion."""
        pairs = []
        fall = -1
        for at_ps, control, value in sorted(self.controls):
            if control != kind:
                continue
            if value == 0 and fall is None:
                fall = at_ps
            elif value == 1 and fall is not None:
                pairs.append((fall, at_ps))
                fall = None
        return pairs


class Checks:
    """Named checks with a running count."""

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, test, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"  pass  {test}: {name}")
        else:
            self.failed += 1
            print(f"  FAIL  {test}: {name} {detail}")
        sys.stdout.flush()


# Scenarios

def scenario_rate(rate, seed):
    """Steady input with restarts of the core at several frame-sync phases."""
    stimulus = Stimulus(f"rate_{rate}k", seed)
    stimulus.release(KIND_RX_RESET, 3001)
    stimulus.release(KIND_CORE_RESET, 7001)
    frame_ps = model.FRAME_EDGES * BCLK_PERIOD[rate]
    segments = [(140, None)]
    for phase in (0.13, 0.41, 0.77):
        segments.append((110, phase))
    for frames, phase in segments:
        if phase is not None:
            at_ps = stimulus.now() + int(phase * frame_ps)
            stimulus.pulse(KIND_CORE_RESET, at_ps, 2003)
        stimulus.frames(frames, rate, fsync_width=stimulus.random.choice((1, 32, 64)))
    stimulus.finish()
    return stimulus, {"latency": True}


def scenario_gap(seed):
    """bclk stops for 1 ms in the middle of a frame and comes back."""
    stimulus = Stimulus("bclk_gap", seed)
    stimulus.release(KIND_RX_RESET, 3001)
    stimulus.release(KIND_CORE_RESET, 7001)
    stimulus.frames(40, 192, fsync_width=64)
    stimulus.frames(1, 192, fsync_width=64, length=57)
    stimulus.pause(1000000000)
    stimulus.frames(150, 192, fsync_width=64)
    stimulus.finish()
    return stimulus, {"unlock": 1, "relock": True}


def scenario_step(seed):
    """Rate changes from 48 to 96 kHz at a frame boundary, without a gap."""
    stimulus = Stimulus("rate_step", seed)
    stimulus.release(KIND_RX_RESET, 3001)
    stimulus.release(KIND_CORE_RESET, 7001)
    stimulus.frames(40, 48)
    stimulus.frames(150, 96)
    stimulus.finish()
    return stimulus, {"unlock": 1, "relock": True}


def scenario_receiver_reset(seed):
    """Receiver resets in mid-frame after an odd and after an even frame."""
    stimulus = Stimulus("rx_reset", seed)
    stimulus.release(KIND_RX_RESET, 3001)
    stimulus.release(KIND_CORE_RESET, 7001)
    frame_ps = model.FRAME_EDGES * BCLK_PERIOD[96]
    for frames in (41, 41, 40):
        stimulus.frames(frames, 96)
        at_ps = stimulus.now() - frame_ps + stimulus.random.randrange(frame_ps // 8, frame_ps - frame_ps // 8)
        stimulus.pulse(KIND_RX_RESET, at_ps, 3 * BCLK_PERIOD[96] + 1001)
    stimulus.frames(140, 96)
    stimulus.finish()
    return stimulus, {"unlock": 3, "relock": True, "odd_even": True}


def scenario_core_reset(seed):
    """Core resets alone while the receiver runs, one close after a frame ends."""
    stimulus = Stimulus("core_reset", seed)
    stimulus.release(KIND_RX_RESET, 3001)
    stimulus.release(KIND_CORE_RESET, 7001)
    for frames, offset_ps in ((30, 9001), (30, 200001), (30, 1200001)):
        stimulus.frames(frames, 192)
        last_edge = stimulus.edges[-1]
        stimulus.pulse(KIND_CORE_RESET, last_edge + offset_ps, 5003)
    stimulus.frames(140, 192)
    stimulus.finish()
    return stimulus, {"relock": True}


def scenario_framing(seed):
    """Early frame syncs, long frames and a frame sync held high."""
    stimulus = Stimulus("framing", seed)
    stimulus.release(KIND_RX_RESET, 3001)
    stimulus.release(KIND_CORE_RESET, 7001)
    stimulus.frames(10, 192, fsync_width=1, early=100)
    stimulus.frames(10, 192, fsync_width=200, length=136)
    stimulus.frames(10, 192, fsync_width=127)
    stimulus.frames(5, 192, fsync_width=128)
    stimulus.frames(10, 192, fsync_width=3)
    stimulus.finish()
    return stimulus, {}


# Simulation

def simulator_command():
    command = os.environ.get("PWMC_SIM", "").strip()
    if not command:
        tools = ROOT / "tools" / "tools.mk"
        for line in tools.read_text().splitlines() if tools.exists() else ():
            name, _, value = line.partition(":=")
            if name.strip() == "SIMULATOR":
                command = value.strip()
    if not command:
        raise SystemExit("no simulator: set PWMC_SIM")
    return shlex.split(command)


def build(command):
    """Prepare the simulation once. Returns a function that runs one case."""
    BUILD.mkdir(parents=True, exist_ok=True)
    file_list = BUILD / "sources.f"
    file_list.write_text("".join(f"{path}\n" for path in SOURCES))
    if Path(command[0]).name == "verilator":
        objects = BUILD / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        print("building the bench")
        result = subprocess.run(command + ["--binary", "--timing", "--assert", "-Wno-fatal", "-f", str(file_list),
                                           "--top-module", TOP, "-Mdir", str(objects), "-j", "4"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout[-3000:], result.stderr[-3000:])
            raise SystemExit("bench build failed")
        binary = objects / f"V{TOP}"
        return lambda arguments: [str(binary)] + arguments
    return lambda arguments: command + ["-f", str(file_list), "--top", TOP] + arguments


def simulate(runner, stimulus, stimulus_path, log_path):
    arguments = [f"+stimulus={stimulus_path}", f"+log={log_path}", f"+clk_period={CLK_PERIOD}",
                 f"+clk_offset={stimulus.clk_offset}"]
    started = time.time()
    try:
        result = subprocess.run(runner(arguments), capture_output=True, text=True, timeout=SIMULATION_TIMEOUT)
    except subprocess.TimeoutExpired:
        result = subprocess.CompletedProcess(arguments, -1, "", f"no end after {SIMULATION_TIMEOUT} s")
    elapsed = time.time() - started
    return result, elapsed


def read_log(path):
    """Split the log into core reset segments."""
    segments = []
    ended = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "S":
            segments.append({"start": int(words[1]), "events": [], "changes": [], "instants": {}, "faults": []})
        elif words[0] == "E":
            segments[-1]["events"].append((int(words[1]), int(words[2], 16)))
        elif words[0] == "C":
            segments[-1]["changes"].append((int(words[1]), words[2], int(words[3])))
        elif words[0] == "I":
            values = [int(word) for word in words[1:]]
            segments[-1]["instants"][values[0]] = tuple(values[1:])
        elif words[0] == "F":
            segments[-1]["faults"].append(line)
        elif words[0] == "END":
            ended = True
        elif words[0] not in ("R", "X"):
            raise ValueError(f"unparsed log line: {line}")
    return segments, ended


# Comparison

def reset_changes(in_reset):
    changes = []
    for first, last in in_reset:
        if first > 0:
            changes.append((first, "rx_in_reset", 1))
        changes.append((last + 1, "rx_in_reset", 0))
    return changes


def toggle_before_resets(outputs, receiver_resets, start_ps, end_ps):
    """frame_toggle just before each receiver reset inside a segment."""
    toggles = set()
    for fall, _ in receiver_resets:
        if start_ps < fall < end_ps:
            toggles.add([toggle for at_ps, toggle, _ in outputs if at_ps < fall][-1])
    return toggles


def first_difference(expected, actual):
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            return f"at item {index}: model {want}, bench {got}"
    if len(expected) != len(actual):
        return f"model has {len(expected)} items, bench {len(actual)}"
    return ""


def latency(stimulus, release_ps, events, instants, lock_cycle):
    """Mean delay from frame sync to instant over the settled instants, in cycles.

    An instant counts once 96 frames have followed the lock. Its position is
    turned into an input time by interpolating between the frame syncs of the
    two frames around it.
    """
    starts = [stimulus.frame_start.get(word) for _, word in events]
    cycles = [cycle for cycle, _ in events]
    if lock_cycle is None:
        return None
    seed_index = cycles.index(lock_cycle - 1)
    delays = []
    for m, values in enumerate(instants):
        valid, index, phase, fraction = values[:4]
        instant = model.INSTANT_SPACING * m
        newest = bisect_left(cycles, instant - model.POSITION_DELAY) - 1
        if not valid or newest < seed_index + 96:
            continue
        base = newest - model.CENTRE
        whole = base + ((index - base) + 64) % 128 - 64
        part = (phase * 512 + fraction) / 65536
        if None in (starts[whole], starts[whole + 1]):
            continue
        input_ps = starts[whole] + part * (starts[whole + 1] - starts[whole])
        delays.append((release_ps + instant * CLK_PERIOD - input_ps) / CLK_PERIOD)
    return sum(delays) / len(delays) if delays else None


def compare(stimulus, options, segments, checks, reached):
    test = stimulus.name
    clk_edges = stimulus.clock_edges()
    receiver_resets = [(fall, model.sync_release(stimulus.edges, rise)) for fall, rise in stimulus.resets(KIND_RX_RESET)]
    outputs = model.receive(stimulus.edges, stimulus.fsync, stimulus.sd0, stimulus.sd1, receiver_resets)
    core = stimulus.resets(KIND_CORE_RESET)
    checks.check(test, "one segment per core reset", len(core) == len(segments), f"model {len(core)}, bench {len(segments)}")

    delays = []
    unlocks = 0
    relocked = False
    toggles = set()
    for index, (pair, segment) in enumerate(zip(core, segments)):
        release = model.sync_release(clk_edges, pair[1])
        end_ps = core[index + 1][0] if index + 1 < len(core) else stimulus.end_ps
        label = f"segment {index}"
        checks.check(test, f"{label} release edge", release == segment["start"], f"model {release}, bench {segment['start']}")
        events, in_reset, last_cycle = model.deliver(clk_edges, release, outputs, receiver_resets, end_ps)
        detail = first_difference(events, segment["events"])
        checks.check(test, f"{label} {len(events)} frame events", not detail, detail)

        tracked = model.track([cycle for cycle, _ in events], in_reset, last_cycle=last_cycle)
        for name, count in tracked["counts"].items():
            reached[name] = reached.get(name, 0) + count
        expected = sorted(tracked["changes"] + [change for change in reset_changes(in_reset) if change[0] <= last_cycle])
        actual = sorted(change for change in segment["changes"])
        expected = [change for change in expected if change[0] <= last_cycle]
        detail = first_difference(expected, actual)
        checks.check(test, f"{label} {len(expected)} state changes", not detail, detail)

        instants = tracked["instants"]
        actual = [segment["instants"].get(model.INSTANT_SPACING * m + model.WINDOW_OPEN, ())[:7] for m in range(len(instants))]
        detail = first_difference(instants, actual)
        valid = sum(values[0] for values in instants)
        checks.check(test, f"{label} {len(instants)} instants, {valid} with a position", not detail, detail)

        # Period status once the filter job is over
        mismatches = []
        event_cycles = [cycle for cycle, _ in events]
        for m, values in enumerate(instants):
            cycle = model.INSTANT_SPACING * m + model.WINDOW_OPEN
            before = [event for event in event_cycles if event < cycle]
            if not values[5] or not before or cycle - before[-1] < model.POSITION_DELAY:
                continue
            filtered = [whole for at, whole in tracked["periods"] if at <= before[-1]]
            got = segment["instants"].get(cycle, (None,) * 8)[7]
            if filtered and filtered[-1] != got:
                mismatches.append((cycle, filtered[-1], got))
        checks.check(test, f"{label} period status", not mismatches, str(mismatches[:3]))
        checks.check(test, f"{label} window held", not segment["faults"], "; ".join(segment["faults"][:3]))

        locks = [change[0] for change in tracked["changes"] if change[1] == "locked" and change[2] == 1]
        unlocks += sum(1 for change in tracked["changes"] if change[1] == "locked" and change[2] == 0)
        relocked = bool(instants) and instants[-1][0] == 1 and instants[-1][6] == 1
        toggles.update(toggle_before_resets(outputs, receiver_resets, release, end_ps))
        if options.get("latency"):
            lock_cycle = locks[-1] if locks else None
            delay = latency(stimulus, release, segment["events"], actual, lock_cycle)
            if delay is not None:
                delays.append(delay)
                print(f"    {label}: delay {delay:.3f} cycles from frame sync to instant")

    if "unlock" in options:
        checks.check(test, f"at least {options['unlock']} unlocks", unlocks >= options["unlock"], f"saw {unlocks}")
    if options.get("relock"):
        checks.check(test, "relocked with full history", relocked)
    if options.get("odd_even"):
        checks.check(test, "receiver resets after odd and even frames", toggles == {0, 1}, f"toggles {sorted(toggles)}")
    if options.get("latency"):
        spread = max(delays) - min(delays) if len(delays) == len(core) else None
        text = "n/a" if spread is None else f"{spread:.3f}"
        checks.check(test, f"latency spread {text} cycles over {len(delays)} restarts",
                     spread is not None and spread <= SPREAD_LIMIT)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    arguments = parser.parse_args()

    cases = [
        lambda seed: scenario_rate(48, seed),
        lambda seed: scenario_rate(96, seed),
        lambda seed: scenario_rate(192, seed),
        scenario_gap,
        scenario_step,
        scenario_receiver_reset,
        scenario_core_reset,
        scenario_framing,
    ]
    checks = Checks()
    reached = {}
    runner = build(simulator_command())
    for number, make in enumerate(cases):
        stimulus, options = make(arguments.seed * 100 + number)
        if arguments.only and stimulus.name not in arguments.only:
            continue
        print(f"case {stimulus.name}: {len(stimulus.edges)} bclk edges, {stimulus.end_ps / 1e6:.2f} us")
        stimulus_path = BUILD / f"{stimulus.name}.stim"
        log_path = BUILD / f"{stimulus.name}.log"
        stimulus.write(stimulus_path)
        if log_path.exists():
            log_path.unlink()
        result, elapsed = simulate(runner, stimulus, stimulus_path, log_path)
        print(f"  simulated in {elapsed:.1f} s")
        ran = result.returncode == 0 and log_path.exists()
        segments, ended = read_log(log_path) if log_path.exists() else ([], False)
        checks.check(stimulus.name, "simulation ran to the end", ran and ended,
                     f"exit {result.returncode}: {(result.stdout + result.stderr)[-800:]}")
        if ran and ended:
            compare(stimulus, options, segments, checks, reached)
    if not arguments.only:
        text = ", ".join(f"{name} {count}" for name, count in reached.items())
        checks.check("all", f"every case reached ({text})", len(reached) == 6 and all(reached.values()))
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed or checks.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
