#!/usr/bin/env python3
"""Spoiled copies of the 160 MHz cases."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import run_bench  # noqa: E402
from check_checks import read_case, write_case  # noqa: E402

CASES = ROOT / "tests" / "cases"
CARRIER = 384
QUARTER = 96
SECTION = {"config": 1, "sdo": 6, "pads": 7, "checks": 8, "fits": 10}
KEY_CLK_PERIOD = 1
KEY_SPREAD_LIMIT = 9
CHECK_STEADY = 2
CHECK_FAULT = 5
CHECK_IRQ = 7
CYCLE_BITS = 0xFF_FFFF_FFFF


def pad_cycles(words, sections):
    base, size = sections[SECTION["pads"]]
    return base, [words[base + i] >> 24 for i in range(size)]


def move_pad_edge(words, sections):
    """Move one expected edge of a single pad, about three quarters into the run, one cycle later."""
    base, cycles = pad_cycles(words, sections)
    pads = [words[base + i] & 0xFFFF for i in range(len(cycles))]
    target = 3 * len(cycles) // 4
    for i in sorted(range(1, len(cycles) - 1), key=lambda i: abs(i - target)):
        changed = pads[i] ^ pads[i - 1]
        if changed and changed & (changed - 1) == 0 and cycles[i] + 1 < cycles[i + 1]:
            words[base + i] += 1 << 24
            pad = changed.bit_length() - 1
            name = f"pwm_{'ab'[pad // 8]}[{pad % 8}]"
            return (f"edge of {name} in cycle {cycles[i]} moved to {cycles[i] + 1}",
                    re.compile(rf"MISMATCH cycle {cycles[i]}, {re.escape(name)}: expected"))
    raise ValueError("no single pad edge with a free cycle after it")


def move_steady_period(words, sections):
    """Move every expected pad change of the eleventh period of the steady state one cycle later."""
    base, size = sections[SECTION["checks"]]
    starts = [words[i] & CYCLE_BITS for i in range(base, base + size, 2) if words[i] >> 56 == CHECK_STEADY]
    if len(starts) != 1:
        raise ValueError(f"{len(starts)} steady-state windows, not one")
    first = starts[0] + 10 * CARRIER
    base, cycles = pad_cycles(words, sections)
    inside = [i for i, cycle in enumerate(cycles) if first <= cycle < first + CARRIER]
    if not inside:
        raise ValueError(f"the period from cycle {first} holds no pad change")
    if inside[-1] + 1 < len(cycles) and cycles[inside[-1]] + 1 >= cycles[inside[-1] + 1]:
        raise ValueError(f"the last pad change of the period from cycle {first} has no free cycle after it")
    for i in inside:
        words[base + i] += 1 << 24
    return (f"{len(inside)} pad changes of the period from cycle {first} moved one cycle later",
            re.compile(r"MISMATCH (\d|[12]\d|3[01]) correct edges in the weakest carrier period"))


def tighten_spread(words, sections):
    """Tighten the latency spread limit to one thousandth of a cycle."""
    base, size = sections[SECTION["config"]]
    words.insert(base + size, (KEY_SPREAD_LIMIT << 48) | 1)
    words[base - 1] += 1
    return "spread limit of 0.001 cycles", re.compile(r"MISMATCH latency spread [\d.]+ cycles is over 0\.001")


def shift_origin(group, number):
    """Move the carrier origin of one latency window of a group by a quarter of a carrier period.

    Half a period would only invert the carrier, which the fit can follow with
    negative gains at the same delay.
    """
    def spoil(words, sections):
        base, size = sections[SECTION["fits"]]
        windows = [(k, base + 4 * k) for k in range(size // 4) if words[base + 4 * k + 2] >> 48 == group]
        if len(windows) <= number:
            raise ValueError(f"group {group} has {len(windows)} latency windows")
        k, at = windows[number]
        words[at + 2] += QUARTER
        start = words[at] & 0xFFFF_FFFF_FFFF
        return (f"carrier origin of latency window {k} (group {group}) moved by {QUARTER} cycles",
                re.compile(rf"MISMATCH latency fit {k} from cycle {start}: "))
    return spoil


def flip_sdo_bit(words, sections):
    """Invert the expected ring_sdo bit of the compared ring cycle nearest to three quarters of the run."""
    base, size = sections[SECTION["sdo"]]
    cycles = words[base]
    target = 3 * cycles // 4
    for cycle in sorted(range(cycles), key=lambda c: abs(c - target)):
        at, shift = base + 1 + cycle // 32, 2 * (cycle % 32)
        if words[at] >> (shift + 1) & 1:
            words[at] ^= 1 << shift
            expected = words[at] >> shift & 1
            return (f"expected ring_sdo in ring cycle {cycle} inverted to {expected}",
                    re.compile(rf"MISMATCH ring_sdo in ring cycle {cycle}: expected {expected}, got {1 - expected}"))
    raise ValueError("no compared ring_sdo bit")


def pads_before(words, sections, cycle):
    """Expected pads in a cycle, from the last pad change at or before it."""
    base, cycles = pad_cycles(words, sections)
    index = max(i for i, changed in enumerate(cycles) if changed <= cycle)
    return words[base + index] & 0xFFFF


def check_windows(words, sections, kind):
    """Word index, start, end and argument of every check of one kind."""
    base, size = sections[SECTION["checks"]]
    windows = []
    for at in range(base, base + size, 2):
        if words[at] >> 56 == kind:
            windows.append((at, words[at] & CYCLE_BITS, words[at + 1] & CYCLE_BITS, words[at] >> 40 & 0xFFFF))
    return windows


def widen_fault_window(words, sections):
    """Start the first fault window after the power-up one a cycle early, where some pad is still high."""
    for at, start, end, _ in check_windows(words, sections, CHECK_FAULT)[1:]:
        pads = pads_before(words, sections, start - 1)
        if pads:
            words[at] -= 1
            return (f"fault window from cycle {start} to {end} started a cycle early, on pads {pads:04x}",
                    re.compile(rf"MISMATCH cycle {start - 1}: pads {pads:04x} under fault, all must be low"))
    raise ValueError("no fault window with a pad high in the cycle before it")


def invert_irq_window(words, sections):
    """Expect irq_n high where it must be low, in the first window of a low irq_n."""
    for at, start, end, level in check_windows(words, sections, CHECK_IRQ):
        if level == 0:
            words[at] |= 1 << 40
            return (f"irq_n expected high from cycle {start} to {end}, where it is low",
                    re.compile(rf"MISMATCH cycle {start}: irq_n is 0, it must be 1 from cycle {start} to {end}"))
    raise ValueError("no window of a low irq_n")


SPOILS = [
    ("workload_160", "pad change", move_pad_edge),
    ("workload_160", "steady period", move_steady_period),
    ("workload_160", "spread limit", tighten_spread),
    ("latency_160", "pad change", move_pad_edge),
    ("latency_160", "48 kHz window", shift_origin(0, 0)),
    ("latency_160", "96 kHz window", shift_origin(1, 1)),
    ("latency_160", "192 kHz window", shift_origin(2, 1)),
    ("latency_160", "spread limit", tighten_spread),
    ("latency_160", "clamp interrupt", invert_irq_window),
    ("resets_160", "ring_sdo bit", flip_sdo_bit),
    ("ring_160", "ring_sdo bit", flip_sdo_bit),
    ("fault_160", "fault window", widen_fault_window),
]


def run_spoiled(bench, root, name, period_ps, reason):
    """Run the bench on one spoiled copy; caught only if it fails and prints the expected mismatch."""
    try:
        done = subprocess.run([str(bench), "+verilator+seed+1", f"+test={name}", f"+period_ns={period_ps / 1000:g}",
                               "+max_printed=100000"], cwd=root, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return False, "no verdict within 600 s"
    output = done.stdout + done.stderr
    (root / "bench.log").write_text(output)
    failed = done.returncode != 0 and "BENCH FAIL" in output and "BENCH PASS" not in output
    found = reason.search(output)
    return failed and found is not None, found[0] if found else next(
        (line for line in output.splitlines() if "MISMATCH" in line or "FAIL" in line), "no failure printed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=ROOT / "design.json", type=Path, help="the design's JSON, for the bench's sources")
    parser.add_argument("--work", default=ROOT / "build/spoil_cases", type=Path)
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side, and build jobs")
    args = parser.parse_args()
    work = args.work.resolve()

    # Build the bench as the project's runs build it
    if work.exists():
        shutil.rmtree(work)
    (work / "bench").mkdir(parents=True)
    bench = run_bench.build(json.loads(args.design.read_text()), work / "bench", args.jobs)

    # Write each spoiled copy with its expected failure
    jobs = []
    for name, what, spoil in SPOILS:
        title, words, sections = read_case(CASES / f"{name}.hex")
        base, size = sections[SECTION["config"]]
        period_ps = next(word & 0xFFFF_FFFF_FFFF for word in words[base:base + size] if word >> 48 == KEY_CLK_PERIOD)
        try:
            description, reason = spoil(words, sections)
        except ValueError as error:
            print(f"spoil_cases: FAIL, {name} cannot be spoiled for {what}: {error}")
            sys.exit(1)
        root = work / f"{name}.{what.replace(' ', '_')}"
        (root / "tests" / "cases").mkdir(parents=True)
        write_case(root / "tests" / "cases" / f"{name}.hex", title, words)
        print(f"spoil_cases: {name}: {description}", flush=True)
        jobs.append((name, what, root, period_ps, reason))

    # Run them side by side, and report each as it ends
    missed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(job, pool.submit(run_spoiled, bench, job[2], job[0], job[3], job[4])) for job in jobs]
        for (name, what, root, _, _), future in futures:
            caught, line = future.result()
            print(f"  {name}, {what}: {'caught' if caught else 'NOT CAUGHT'}: {line.strip()[:160]}", flush=True)
            missed += 0 if caught else 1
    print(f"spoil_cases: FAIL, {missed} of {len(jobs)} spoiled cases were not caught" if missed
          else f"spoil_cases: every one of the {len(jobs)} spoiled cases failed for its reason")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
