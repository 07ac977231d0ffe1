#!/usr/bin/env python3
"""Runs the bench on case files with one expectation spoiled, and expects each run to fail."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

SECTION = {"config": 1, "pins": 2, "sdo": 6, "pads": 7, "checks": 8}
PIN_TEST_MODE = 4
CHECK_KINDS = {"steady": 2, "rail": 3, "mute": 4, "fault": 5, "still": 6, "irq": 7}
IRQ_N = 1 << 16


def read_case(path):
    lines = path.read_text().splitlines()
    words = [int(line, 16) for line in lines[1:] if line.strip()]
    sections = {}
    index = 1
    while words[index] >> 56 != 255:
        code, size = words[index] >> 56, words[index] & 0xFFFF_FFFF
        sections[code] = (index + 1, size)
        index += size + 1
    return lines[0], words, sections


def write_case(path, title, words):
    path.write_text(title + "\n" + "".join(f"{word:016x}\n" for word in words))


def spoil_pads(words, sections):
    """Flip one pad in the middle of the expected pad records."""
    base, size = sections[SECTION["pads"]]
    words[base + size // 2] ^= 0x0001
    return "MISMATCH cycle"


def spoil_irq(words, sections):
    """Flip the expected irq_n of the pad record in the middle of the run."""
    base, size = sections[SECTION["pads"]]
    words[base + size // 2] ^= IRQ_N
    return "irq_n"


def spoil_sdo_from(fraction):
    """Flip one cared-for bit of the expected ring_sdo, from a fraction of the run on."""
    def spoil(words, sections):
        base, size = sections[SECTION["sdo"]]
        for index in range(base + 1 + int(size * fraction), base + size):
            if words[index] & 0xAAAA_AAAA_AAAA_AAAA:
                bit = (words[index] & 0xAAAA_AAAA_AAAA_AAAA).bit_length() - 1
                words[index] ^= 1 << (bit - 1)
                return "ring_sdo"
        raise ValueError("no cared-for ring_sdo bit")
    return spoil


spoil_sdo = spoil_sdo_from(0.5)


def spoil_test_sdo(words, sections):
    """Flip the first cared-for ring_sdo bit after test_mode rises."""
    base, size = sections[SECTION["config"]]
    config = {word >> 48: word & 0xFFFF_FFFF_FFFF for word in words[base:base + size]}
    base, size = sections[SECTION["pins"]]
    rises = [word & 0xFFFF_FFFF_FFFF for word in words[base:base + size] if word >> 56 == PIN_TEST_MODE and word >> 48 & 1]
    first = (rises[0] - config[4]) // config[3] + 2
    base, size = sections[SECTION["sdo"]]
    for cycle in range(first, words[base]):
        index = base + 1 + cycle // 32
        care = 2 << (2 * (cycle % 32))
        if words[index] & care:
            words[index] ^= care >> 1
            return "ring_sdo"
    raise ValueError("no cared-for ring_sdo bit in test mode")


def spoil_spread(words, sections):
    """Tighten the latency spread limit to one thousandth of a cycle."""
    base, size = sections[SECTION["config"]]
    words.insert(base + size, (9 << 48) | 1)
    words[base - 1] += 1
    return "latency spread"


def move_check(kind, shift):
    def spoil(words, sections):
        base, size = sections[SECTION["checks"]]
        for index in range(base, base + size, 2):
            if words[index] >> 56 == CHECK_KINDS[kind]:
                start = words[index] & 0xFF_FFFF_FFFF
                end = words[index + 1] & 0xFF_FFFF_FFFF
                words[index] = (words[index] & ~0xFF_FFFF_FFFF) | (start + shift)
                words[index + 1] = (words[index + 1] & ~0xFF_FFFF_FFFF) | (end + shift)
                return "MISMATCH"
        raise ValueError(f"no {kind} check")
    return spoil


def shift_check(kind, number, start_shift, end_shift, expected, argument=None):
    """Move the start or end of one window of a kind, counted in file order."""
    def spoil(words, sections):
        base, size = sections[SECTION["checks"]]
        seen = 0
        for index in range(base, base + size, 2):
            if words[index] >> 56 != CHECK_KINDS[kind]:
                continue
            if argument is not None and (words[index] >> 40) & 0xFFFF != argument:
                continue
            if seen == number:
                words[index] += start_shift
                words[index + 1] += end_shift
                return expected
            seen += 1
        raise ValueError(f"no {kind} check number {number}")
    return spoil


def widen_rail(words, sections):
    """Hold channel 4's legs to the rail check, though they switch."""
    base, size = sections[SECTION["checks"]]
    for index in range(base, base + size, 2):
        if words[index] >> 56 == CHECK_KINDS["rail"]:
            words[index] |= 0x1010 << 40
            return "at its rail toggled"
    raise ValueError("no rail check")


def widen_still(words, sections):
    """Hold channel 6's legs still beyond the carrier, though they carry a sine."""
    base, size = sections[SECTION["checks"]]
    for index in range(base, base + size, 2):
        if words[index] >> 56 == CHECK_KINDS["still"]:
            words[index] |= 0x4040 << 40
            return "must hold still"
    raise ValueError("no check of legs beyond the carrier")


SPOILS = [
    ("ring", "pads", spoil_pads),
    ("ring", "sdo", spoil_sdo),
    ("ring", "sdo in test mode", spoil_test_sdo),
    ("resets", "sdo", spoil_sdo),
    ("resets", "irq_n", spoil_irq),
    ("workload", "pads", spoil_pads),
    ("workload", "spread", spoil_spread),
    ("workload", "mute window over audio", move_check("mute", 2000)),
    ("latency", "rail on a switching leg", widen_rail),
    ("latency", "still on a switching leg", widen_still),
    ("latency", "fault window over audio", move_check("fault", 3 * 384)),
    ("fault", "pads", spoil_pads),
    ("fault", "irq_n", spoil_irq),
    ("fault", "fault window from the ninth edge", shift_check("fault", 5, -1, 0, "under fault")),
    ("fault", "fault window past the trough", shift_check("fault", 5, 0, 1, "under fault")),
    ("fault", "mute window into a fault", shift_check("mute", 5, -1, 0, "the mute pattern")),
    ("fault", "irq_n low a cycle early", shift_check("irq", 5, -1, 0, "irq_n is", argument=0)),
    ("fault", "irq_n high a cycle late", shift_check("irq", 5, 0, 1, "irq_n is", argument=0)),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", default=ROOT / "build/tb/verilator/obj/bench", type=Path)
    parser.add_argument("--out", default=ROOT / "build/tb/spoiled", type=Path)
    parser.add_argument("--only", nargs="*", help="runs to spoil")
    args = parser.parse_args()
    bench = args.bench.resolve()

    failures = 0
    for run, what, spoil in SPOILS:
        if args.only and run not in args.only:
            continue
        root = args.out / f"{run}.{what.replace(' ', '_')}"
        cases = root / "tests" / "cases"
        if root.exists():
            shutil.rmtree(root)
        cases.mkdir(parents=True)
        title, words, sections = read_case(CASES / f"{run}.hex")
        expected = spoil(words, sections)
        write_case(cases / f"{run}.hex", title, words)
        print(f"check_checks: {run} with {what} spoiled", flush=True)
        done = subprocess.run([str(bench), f"+test={run}", "+period_ns=7.142"], cwd=root,
                              capture_output=True, text=True)
        output = done.stdout + done.stderr
        caught = "BENCH FAIL" in output and expected in output and "BENCH PASS" not in output
        first = next((line for line in output.splitlines() if "MISMATCH" in line or "FAIL" in line), "no failure printed")
        print(f"  {'caught' if caught else 'NOT CAUGHT'}: {first.strip()[:150]}", flush=True)
        failures += 0 if caught else 1
    print(f"check_checks: {failures} spoiled cases passed the bench" if failures else "check_checks: every spoiled case failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
