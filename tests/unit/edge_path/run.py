#!/usr/bin/env python3
"""Edge path unit test runner."""

import argparse
import math
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "edge" / "unit"
sys.path.insert(0, str(ROOT / "model"))

from pwmc_model import edge_path as model  # noqa: E402

PERIOD = model.PERIOD
FULL_SCALE = 1 << 23
RTL = ["carrier.sv", "cubic_pred.sv", "newton_solver.sv", "requant.sv", "edge_gen.sv",
       "edge_path.sv", "pwmc_clock_gate.sv"]


def kit_models():
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    return [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]


def simulator_command():
    """Take the simulator from PWMC_SIM, else from the make include in tools/."""
    command = os.environ.get("PWMC_SIM")
    if not command:
        include = ROOT / "tools" / "tools.mk"
        match = re.search(r"^SIMULATOR\s*:?=\s*(.+)$", include.read_text(), re.MULTILINE)
        if not match:
            sys.exit("run.py: set PWMC_SIM")
        command = match.group(1).strip()
    return shlex.split(command)


class Simulator:
    def __init__(self, command):
        self.command = command
        self.verilator = Path(command[0]).name == "verilator"
        self.built = set()

    def file_list(self, top, sources):
        path = BUILD / f"{top}.f"
        lines = [str(s) for s in sources] + [f"-v {m}" for m in kit_models()]
        path.write_text("\n".join(lines) + "\n")
        return path

    def run(self, top, sources, plusargs, log):
        files = self.file_list(top, sources)
        if self.verilator:
            folder = BUILD / f"obj_{top}"
            if top not in self.built:
                print(f"building {top}", flush=True)
                build = self.command + ["--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
                                        "-Wno-style", "--build-jobs", "4", "--top-module", top,
                                        "-f", str(files), "--Mdir", str(folder), "-o", "sim"]
                result = subprocess.run(build, capture_output=True, text=True)
                if result.returncode != 0:
                    log.write_text(result.stdout + result.stderr)
                    return result.returncode, result.stdout + result.stderr
                self.built.add(top)
            command = [str(folder / "sim")] + plusargs
        else:
            command = self.command + ["-f", str(files), "--top", top] + plusargs
        result = subprocess.run(command, capture_output=True, text=True)
        log.write_text(result.stdout + result.stderr)
        return result.returncode, result.stdout + result.stderr


class Scenario:
    """Per-cycle inputs of one run from reset."""

    def __init__(self, name, periods):
        self.name = name
        self.cycles = periods * PERIOD
        self.audio_run = [0] * self.cycles
        self.mute = [0] * self.cycles
        self.fault = [0] * self.cycles
        self.reset = [0] * self.cycles
        self.fir = {}
        self.checks = []

    def run_from(self, cycle, level=1, until=None):
        for n in range(cycle, until if until is not None else self.cycles):
            self.audio_run[n] = level

    def hold(self, signal, start, stop):
        for n in range(start, min(stop, self.cycles)):
            signal[n] = 1

    def outputs(self, value, seed):
        """Schedule every channel's output of every instant at distinct cycles 64 to 255 after it."""
        rng = random.Random(seed)
        instants = self.cycles // 192
        for m in range(instants):
            if m % 7 == 3:
                offsets = list(range(248, 256))
            elif m % 7 == 5:
                offsets = list(range(64, 72))
            else:
                offsets = rng.sample(range(96, 256), 8)
            channels = list(range(8))
            rng.shuffle(channels)
            for channel, offset in zip(channels, offsets):
                cycle = 192 * m + offset
                if cycle < self.cycles:
                    self.fir[cycle] = (channel, value(channel, m))

    def write(self, path):
        with open(path, "w") as stream:
            for n in range(self.cycles):
                channel, value = self.fir.get(n, (0, 0))
                valid = 1 if n in self.fir else 0
                stream.write(f"{valid} {channel} {value} {self.audio_run[n]} {self.mute[n]} {self.fault[n]} "
                             f"{self.reset[n]}\n")


def fir_value(x):
    """Filter output for x in full scales, rounded and saturated to 26 bits."""
    return max(-(1 << 25), min((1 << 25) - 1, round(x * FULL_SCALE)))


def sine(amplitude, frequency, phase=0.0):
    return lambda m: amplitude * math.sin(2 * math.pi * frequency * m / 768000 + phase)


# Scenarios

def scenario_sine():
    s = Scenario("sine_minus_6dBFS", 40)
    s.run_from(450)
    frequencies = [1000, 3100, 7000, 11000, 17000, 19500, 5300, 13700]
    waves = [sine(0.5, f, 0.3 * c) for c, f in enumerate(frequencies)]
    s.outputs(lambda c, m: fir_value(waves[c](m)), 1)
    s.checks.append("switching")
    return s


def scenario_dc():
    s = Scenario("dc_rails", 24)
    s.run_from(200)
    levels = [1.0, -1.0, 0.995, -0.995, 0.999, -0.999, 0.5, 0.0]
    s.outputs(lambda c, m: fir_value(levels[c]), 2)
    return s


def scenario_full_scale():
    s = Scenario("full_scale_sine_square", 40)
    s.run_from(300)
    waves = [sine(1.0, 1000), sine(1.0, 9000, 1.0), sine(1.0, 19000, 2.0), sine(1.02, 4000)]
    periods = [48, 16, 8, 96]

    def value(c, m):
        if c < 4:
            return fir_value(waves[c](m))
        half = periods[c - 4] // 2
        return FULL_SCALE - 1 if (m // half) % 2 == 0 else -FULL_SCALE

    s.outputs(value, 3)
    return s


def scenario_extremes():
    s = Scenario("full_range_noise", 30)
    s.run_from(100)
    rng = random.Random(4)
    table = {}

    def value(c, m):
        if (c, m) not in table:
            if c < 4:
                table[(c, m)] = rng.randint(-(1 << 25), (1 << 25) - 1)
            else:
                table[(c, m)] = rng.choice([-(1 << 25), (1 << 25) - 1, -FULL_SCALE, FULL_SCALE, 0])
        return table[(c, m)]

    s.outputs(value, 5)
    return s


def scenario_mute():
    s = Scenario("mute_offsets", 8 + 16 * 3)
    s.run_from(350)
    waves = [sine(0.5, 2000 + 1500 * c, c) for c in range(8)]
    s.outputs(lambda c, m: fir_value(waves[c](m)), 6)
    for j in range(16):
        base = (8 + 3 * j) * PERIOD
        assert_at = base + 24 * j + 7
        release_at = base + PERIOD + (24 * (15 - j) + 13)
        s.hold(s.mute, assert_at, release_at)
    s.checks.append("troughs")
    return s


def scenario_fault():
    s = Scenario("fault_offsets", 8 + 16 * 3)
    s.run_from(350)
    waves = [sine(0.5, 2500 + 1300 * c, 2 * c) for c in range(8)]
    s.outputs(lambda c, m: fir_value(waves[c](m)), 7)
    for j in range(16):
        base = (8 + 3 * j) * PERIOD
        assert_at = base + 24 * j + 11
        release_at = base + PERIOD + (24 * ((j * 7) % 16) + 5)
        s.hold(s.fault, assert_at, release_at)
    s.checks.append("troughs")
    return s


def scenario_run_drop():
    s = Scenario("audio_run_drop", 44)
    s.run_from(150)
    waves = [sine(0.5, 1200 + 2100 * c, 0.5 * c) for c in range(8)]
    s.outputs(lambda c, m: fir_value(waves[c](m)), 8)
    for start, length in ((10 * PERIOD + 77, 40), (20 * PERIOD + 301, 1500), (32 * PERIOD + 190, 3)):
        for n in range(start, start + length):
            s.audio_run[n] = 0
    s.hold(s.mute, 27 * PERIOD + 100, 28 * PERIOD + 50)
    return s


def scenario_core_reset():
    s = Scenario("core_reset_mid_traffic", 40)
    s.run_from(250)
    waves = [sine(0.5, 3000 + 900 * c, c) for c in range(8)]
    s.outputs(lambda c, m: fir_value(waves[c](m)), 9)
    reset_at = 12 * PERIOD + 205
    s.hold(s.reset, reset_at, reset_at + 4)
    s.fir[reset_at + 4] = (5, fir_value(0.25))
    s.hold(s.reset, 26 * PERIOD + 17, 26 * PERIOD + 18)
    return s


SCENARIOS = [scenario_sine, scenario_dc, scenario_full_scale, scenario_extremes, scenario_mute,
             scenario_fault, scenario_run_drop, scenario_core_reset]


# Comparison

def expected_trace(scenario):
    """Model outputs of every cycle. A core reset zeroes the outputs and starts a new model."""
    words = []
    result = model.Result()
    path = None
    start = 0
    for n in range(scenario.cycles):
        if scenario.reset[n]:
            if path is not None:
                result.periods += [dict(r, start=r["start"] + start) for r in path.periods]
            path = None
            words.append(0)
            continue
        if path is None:
            path = model.EdgePath()
            start = n
        pads, live, clamp = path.step(scenario.audio_run[n], scenario.mute[n], scenario.fault[n],
                                      scenario.fir.get(n))
        words.append(pads | (int(live) << 16) | (clamp << 17))
    result.periods += [dict(r, start=r["start"] + start) for r in path.periods]
    return words, result


def read_trace(path, cycles):
    words = [None] * cycles
    changes = {}
    end = None
    for line in path.read_text().split("\n"):
        parts = line.split()
        if len(parts) != 2:
            continue
        if parts[0] == "end":
            end = int(parts[1])
            continue
        changes[int(parts[0])] = int(parts[1], 16) if "x" not in parts[1].lower() else None
    current = None
    for n in range(cycles):
        if n in changes:
            current = changes[n]
        words[n] = current
    return words, end


def check_troughs(words):
    """edge_live may rise only in count 1 (a release at the trough)."""
    problems = []
    for n in range(1, len(words)):
        if words[n] is None or words[n - 1] is None:
            continue
        rose = (words[n] >> 16) & 1 and not (words[n - 1] >> 16) & 1
        if rose and n % PERIOD != 1:
            problems.append(f"edge_live rose at count {n % PERIOD} of cycle {n}")
    return problems


def check_whole_pulses(words, result):
    """In the first live period after a release, every pad follows its own ticks for all 384 counts."""
    problems = []
    releases = 0
    for record in result.periods:
        start = record["start"]
        if not record["live"] or start + PERIOD >= len(words):
            continue
        if start < 2 or words[start] is None or (words[start] >> 16) & 1:
            continue
        if not (words[start + 1] >> 16) & 1:
            continue
        releases += 1
        for pad in range(16):
            for count in range(PERIOD):
                level = model.pad_level(count, record["rise"][pad], record["fall"][pad])
                if ((words[start + count + 1] >> pad) & 1) != level:
                    problems.append(f"pad {pad} count {count} after the release at cycle {start}")
                    break
    return problems, releases


def check_switching(words, result):
    """Every pad switches twice in every live period (-6 dBFS)."""
    problems = []
    live_periods = 0
    for record in result.periods:
        start = record["start"]
        if not record["live"] or start + PERIOD + 1 > len(words):
            continue
        live_periods += 1
        for pad in range(16):
            edges = sum(1 for n in range(start + 1, start + PERIOD + 1)
                        if ((words[n] >> pad) ^ (words[n - 1] >> pad)) & 1)
            if edges < 2:
                problems.append(f"pad {pad} has {edges} edges in the period at cycle {start}")
    return problems, live_periods


def compare(scenario, words, expected, result):
    mismatches = []
    for n in range(scenario.cycles):
        if words[n] != expected[n]:
            mismatches.append(n)
    edges = sum(bin((expected[n] ^ expected[n - 1]) & 0xffff).count("1") for n in range(1, scenario.cycles))
    live = sum(1 for record in result.periods if record["live"])
    report = [f"{edges} pad edges, {live} live periods"]
    problems = []
    for n in mismatches[:5]:
        got = "unknown" if words[n] is None else f"{words[n]:07x}"
        problems.append(f"cycle {n} (count {n % PERIOD}): got {got}, model {expected[n]:07x}")
    if mismatches:
        problems.append(f"{len(mismatches)} cycles differ from the model")
    if "troughs" in scenario.checks:
        problems += check_troughs(words)
        whole, releases = check_whole_pulses(words, result)
        problems += whole
        report.append(f"{releases} releases with whole pulses")
    if "switching" in scenario.checks:
        switching, periods = check_switching(words, result)
        problems += switching
        report.append(f"two edges on every pad in {periods} periods")
    if live == 0:
        problems.append("the pads never carried audio")
    return problems, ", ".join(report)


def run_scenario(simulator, scenario, sources):
    stimulus = BUILD / f"{scenario.name}.stim"
    trace = BUILD / f"{scenario.name}.trace"
    log = BUILD / f"{scenario.name}.log"
    scenario.write(stimulus)
    print(f"{scenario.name}: simulating {scenario.cycles} cycles", flush=True)
    code, output = simulator.run("tb_edge_path", sources, [f"+stimulus={stimulus}", f"+trace={trace}"], log)
    if code != 0 or not trace.exists():
        return [f"simulator exit {code}, see {log}"], ""
    words, end = read_trace(trace, scenario.cycles)
    if end != scenario.cycles:
        return [f"trace ends at {end} of {scenario.cycles} cycles, see {log}"], ""
    print(f"{scenario.name}: comparing with the model", flush=True)
    expected, result = expected_trace(scenario)
    return compare(scenario, words, expected, result)


def run_crossing(simulator, sources):
    """The crossing assertion must stop a bench that loads a fall tick below the rise tick."""
    log = BUILD / "crossing.log"
    print("crossing_assertion: loading crossed ticks into one edge generator", flush=True)
    code, output = simulator.run("tb_edge_gen_cross", sources, [], log)
    if code != 0 and "fall tick 120 before rise tick 150" in output:
        return [], f"assertion fired, simulator exit {code}"
    return [f"assertion did not fire, see {log}"], ""


def main():
    parser = argparse.ArgumentParser(description="Edge path unit tests")
    parser.add_argument("names", nargs="*", help="scenarios to run (default: all)")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    simulator = Simulator(simulator_command())
    rtl = [ROOT / "rtl" / name for name in RTL]
    passed = 0
    failed = 0

    tests = [(f.__name__, f) for f in SCENARIOS]
    for name, factory in tests:
        scenario = factory()
        if arguments.names and scenario.name not in arguments.names:
            continue
        problems, report = run_scenario(simulator, scenario, rtl + [HERE / "tb_edge_path.sv"])
        if problems:
            failed += 1
            print(f"{scenario.name}: FAIL")
            for problem in problems[:10]:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"{scenario.name}: pass ({report})")

    if not arguments.names or "crossing_assertion" in arguments.names:
        crossing = [ROOT / "rtl" / "edge_gen.sv", ROOT / "rtl" / "pwmc_clock_gate.sv", HERE / "tb_edge_gen_cross.sv"]
        problems, report = run_crossing(simulator, crossing)
        if problems:
            failed += 1
            print("crossing_assertion: FAIL")
            for problem in problems:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"crossing_assertion: pass ({report})")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
