#!/usr/bin/env python3
"""Clock gate enable check"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tb"))
import run_bench  # noqa: E402

CHECKER = ROOT / "tests/gate_enable/gate_enable_check.sv"
CELL = "sg13g2_slgcp_1"
CELL_MODELS = "sg13g2_stdcell.v"
WRAPPER = "pwmc_clock_gate.sv"

# The shortest runs in which every gate both passes and blocks an edge
RUNS = ["ring", "workload"]
RUN_SECONDS = 600

# Let the bench's closing $error pass on to $finish, so the gate reports of a failing run are printed
TWO_STATE_OPTIONS = ["+verilator+seed+1", "+verilator+error+limit+1000"]

# Bad inputs of the self-test
STUCK_PATCH = ROOT / "tests/cases/gate_enable_stuck_lane0.patch"
STUCK_GATE = "u_core.u_asrc.g_lane[0].u_lane.u_clock_gate"
SELF_TEST_RUN = "ring"
LATCH_CLOCK = "not (int_fwire_clk, delayed_CLK);"
WRONG_LATCH_CLOCK = "buf (int_fwire_clk, delayed_CLK);"

COUNTS = ["passed", "blocked", "closed", "unknown", "closed_edges", "lost_edges", "extra_edges", "stray_edges"]
FAULTS = ["closed_edges", "lost_edges", "extra_edges", "stray_edges"]
GATE_LINE = re.compile(r"^GATE (\S+)\.u_gate_enable_check " + " ".join(rf"{name} (\d+)" for name in COUNTS) + "$", re.M)
VIOLATION = re.compile(r"^GATE VIOLATION \[(\d+) ps\] (\S+)\.u_gate_enable_check: (.*)$", re.M)


def short(path):
    return path.removeprefix("pwmc_tb.dut.")


def gates_outside_wrapper(rtl):
    """Files that instantiate the gate cell themselves, where no check is bound."""
    return sorted(path.name for path in rtl.glob("*.sv") if path.name != WRAPPER and CELL in path.read_text())


def prepare(args, design, folder, rtl=None, cells=None):
    """Build the bench with the check bound into every gate wrapper, or list its sources."""
    folder.mkdir(parents=True, exist_ok=True)
    if args.states == 4:
        listed = folder / "chip.f"
        subprocess.run([sys.executable, str(ROOT / "tb/run_bench.py"), "--design", str(args.design[0]),
                        "--file-list", str(listed), "--out", str(folder)], cwd=ROOT, check=True)
        sources = []
        for line in listed.read_text().split():
            path = Path(line)
            if rtl and path.parent == ROOT / "rtl":
                path = rtl / path.name
            if cells and path.name == cells.name:
                path = cells
            sources.append(path)
        listed = folder / "gate_enable.f"
        listed.write_text("".join(f"{path}\n" for path in sources + [CHECKER]))
        return listed

    design = json.loads(json.dumps(design))
    if rtl:
        design["files"] = [str(rtl / Path(name).name) if name.startswith("rtl/") else name for name in design["files"]]
    design["files"].append(str(CHECKER))

    # Swap the kit's cell models in the bench's own list, so the build stays the bench's
    kit_models = run_bench.KIT_MODELS
    if cells:
        run_bench.KIT_MODELS = [cells if path.name == cells.name else path for path in kit_models]
    try:
        return run_bench.build(design, folder, 2)
    finally:
        run_bench.KIT_MODELS = kit_models


def command(args, bench, words):
    if args.states == 4:
        return args.simulator + ["-f", str(bench), *words]
    return [str(bench), *TWO_STATE_OPTIONS, *words]


def simulate(args, bench, name, words, folder):
    """Run the bench and read the gate reports from its log."""
    log = folder / f"run.{name}.log"
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            done = subprocess.run(command(args, bench, words), cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=RUN_SECONDS)
        status = done.returncode
    except subprocess.TimeoutExpired:
        status = f"a stop after {RUN_SECONDS} s"
    text = log.read_text(errors="replace")
    gates = {short(match[1]): dict(zip(COUNTS, map(int, match.groups()[1:]))) for match in GATE_LINE.finditer(text)}
    violations = [(int(match[1]), short(match[2]), match[3]) for match in VIOLATION.finditer(text)]
    errors = re.search(r"^(%Error|ERROR)|Assertion failed", text, re.M)
    bench = "PASS" if status == 0 and not errors and "BENCH FAIL" not in text and "BENCH PASS" in text else "FAIL"
    return {"name": name, "status": status, "bench": bench, "gates": gates, "violations": violations,
            "seconds": time.monotonic() - started, "log": log}


def run_words(args, names):
    """Plusargs of each run, from the first design file that lists it."""
    plusargs = {}
    for design in reversed(args.designs):
        for name, words in run_bench.runs_of(design):
            plusargs[name.split(",")[0].removeprefix("test=")] = words
    missing = [name for name in names if name not in plusargs]
    if missing:
        sys.exit(f"gate_enable: FAIL, no run {', '.join(missing)} in {', '.join(map(str, args.design))}")
    return [plusargs[name] for name in names]


def judge(result):
    """Failures of one run, each a line, and the gates whose enable is never low."""
    failures = []
    if not result["gates"]:
        failures.append(f"{result['name']}: no gate reported, see {result['log']}")
    for gate, counts in result["gates"].items():
        faults = [f"{name} {counts[name]}" for name in FAULTS if counts[name]]
        if faults:
            failures.append(f"{result['name']}: {gate}: {', '.join(faults)}")
        if counts["closed"] and not counts["blocked"]:
            failures.append(f"{result['name']}: {gate}: enable closed in {counts['closed']} cycles, "
                            f"and no edge blocked")
        if counts["unknown"]:
            failures.append(f"{result['name']}: {gate}: enable unknown in {counts['unknown']} cycles")
    never_low = [gate for gate, counts in result["gates"].items() if not counts["closed"]]
    return failures, never_low


def check(args, design):
    """The check on the RTL as it stands."""
    started = time.monotonic()
    outside = gates_outside_wrapper(ROOT / "rtl")
    if outside:
        sys.exit(f"gate_enable: FAIL, {CELL} outside the wrapper in {', '.join(outside)}, where no check is bound")

    # Build and run
    plusargs = run_words(args, args.runs)
    folder = args.out / "rtl"
    print(f"gate_enable: the bench with the gate check in {args.states} states", flush=True)
    bench = prepare(args, design, folder)
    print(f"gate_enable: runs {', '.join(args.runs)}, {args.jobs} at a time", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, args, bench, name, words, folder) for name, words in zip(args.runs, plusargs)]
        results = []
        for future in futures:
            result = future.result()
            results.append(result)
            print(f"gate_enable: {result['name']}: bench {result['bench']}, {len(result['gates'])} gates reported, "
                  f"{len(result['violations'])} violations printed, {result['seconds']:.1f} s", flush=True)

    # Print the gate table
    names = list(dict.fromkeys(gate for result in results for gate in result["gates"]))
    width = max(map(len, names), default=4)
    print(f"\n{'gate':{width}}" + "".join(f"  {result['name'] + ' passed':>16}  {'blocked':>9}" for result in results))
    for gate in names:
        row = ""
        for result in results:
            counts = result["gates"].get(gate)
            row += f"  {counts['passed']:>16}  {counts['blocked']:>9}" if counts else f"  {'-':>16}  {'-':>9}"
        print(f"{gate:{width}}{row}")
    print()

    # Judge each run
    failures = []
    for result in results:
        run_failures, never_low = judge(result)
        failures += run_failures
        if result["bench"] != "PASS":
            failures.append(f"{result['name']}: BENCH FAIL, see {result['log']}")
        if set(result["gates"]) != set(names):
            failures.append(f"{result['name']}: {len(result['gates'])} gates reported, {len(names)} in all")
        print(f"gate_enable: {result['name']}: enable never low at {len(never_low)} gates"
              + (f": {', '.join(never_low)}" if never_low else ""))
        for at, gate, text in result["violations"][:10]:
            print(f"gate_enable: {result['name']}: [{at} ps] {gate}: {text}")

    # List the gates that these runs leave half tested
    never_passed = [gate for gate in names if not any(result["gates"].get(gate, {}).get("passed") for result in results)]
    never_blocked = [gate for gate in names if not any(result["gates"].get(gate, {}).get("blocked") for result in results)]
    for label, gates in (("never pass an edge", never_passed), ("never block an edge", never_blocked)):
        if gates:
            print(f"gate_enable: {len(gates)} gates {label} in these runs: {', '.join(gates)}")

    passed = sum(counts["passed"] for result in results for counts in result["gates"].values())
    blocked = sum(counts["blocked"] for result in results for counts in result["gates"].values())
    elapsed = time.monotonic() - started
    for line in failures:
        print(f"gate_enable: FAIL {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"gate_enable: {verdict} in {args.states} states, {len(names)} gates, {passed} edges passed and {blocked} "
          f"blocked in runs {', '.join(args.runs)}, {elapsed:.0f} s")
    return not failures


def self_test(args, design):
    """The check on two bad inputs, where it must fail for the stated reason."""
    started = time.monotonic()
    folder = args.out / "self_test"
    shutil.rmtree(folder, ignore_errors=True)

    # Copy the RTL with one gate's GATE pin tied to 1
    stuck = folder / "stuck"
    shutil.copytree(ROOT / "rtl", stuck / "rtl")
    with open(STUCK_PATCH) as patch:
        applied = subprocess.run(["patch", "-s", "-p1", "-d", str(stuck)], stdin=patch)
    if applied.returncode:
        sys.exit(f"gate_enable: self-test FAIL, {STUCK_PATCH.relative_to(ROOT)} does not apply to the RTL")
    print(f"gate_enable: self-test in {args.states} states, GATE of {STUCK_GATE}.u_cell tied to 1 in a copy of the RTL",
          flush=True)
    stuck_bench = prepare(args, design, stuck, rtl=stuck / "rtl")

    # Copy the cell models with the gate's latch transparent while CLK is high
    phase = folder / "phase"
    phase.mkdir(parents=True)
    kit_cells = next(path for path in run_bench.KIT_MODELS if path.name == CELL_MODELS)
    text = kit_cells.read_text()
    start = text.index(f"module {CELL} ")
    end = text.index("endmodule", start)
    body = text[start:end]
    if body.count(LATCH_CLOCK) != 1:
        sys.exit(f"gate_enable: self-test FAIL, no '{LATCH_CLOCK}' in {CELL} of {kit_cells}")
    phase_cells = phase / CELL_MODELS
    phase_cells.write_text(text[:start] + body.replace(LATCH_CLOCK, WRONG_LATCH_CLOCK) + text[end:])
    print(f"gate_enable: self-test in {args.states} states, {CELL} with its latch transparent while CLK is high",
          flush=True)
    phase_bench = prepare(args, design, phase, cells=phase_cells)

    # Run both on the same case
    words = run_words(args, [SELF_TEST_RUN])[0]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        stuck_future = pool.submit(simulate, args, stuck_bench, SELF_TEST_RUN, words, stuck)
        phase_future = pool.submit(simulate, args, phase_bench, SELF_TEST_RUN, words, phase)
        cases = [("stuck", stuck_future.result()), ("phase", phase_future.result())]

    problems = []
    for label, result in cases:
        failures, _ = judge(result)
        print(f"\ngate_enable: self-test {label}: bench {result['bench']}, {len(result['gates'])} gates, "
              f"{len(failures)} failures, {result['seconds']:.1f} s")
        kinds = dict.fromkeys(text for _, _, text in result["violations"])
        for kind in kinds:
            for at, gate, text in [violation for violation in result["violations"] if violation[2] == kind][:2]:
                print(f"  [{at} ps] {gate}: {text}")
        for name in FAULTS:
            gates = [counts[name] for counts in result["gates"].values() if counts[name]]
            print(f"  {name} at {len(gates)} gates, {sum(gates)} in all")
        for line in failures[:8]:
            print(f"  FAIL {line}")
        if len(failures) > 8:
            print(f"  and {len(failures) - 8} more")

        # Judge the reason
        flagged = {gate for gate, counts in result["gates"].items()
                   if any(counts[name] for name in FAULTS) or (counts["closed"] and not counts["blocked"])}
        closed_gates = [gate for gate, counts in result["gates"].items() if counts["closed_edges"]]
        lost_gates = [gate for gate, counts in result["gates"].items() if counts["lost_edges"]]
        if not failures:
            problems.append(f"{label}: the check passed")
        elif label == "stuck":
            counts = result["gates"].get(STUCK_GATE, {})
            if flagged != {STUCK_GATE}:
                problems.append(f"stuck: failing gates {sorted(flagged)}, expected {STUCK_GATE} alone")
            if not counts.get("closed_edges") or counts.get("blocked"):
                problems.append(f"stuck: {STUCK_GATE} passed no edge after its enable closed, or blocked one")

        # A latch open in the high phase adds gated edges and never takes one away
        elif not closed_gates or lost_gates:
            problems.append(f"phase: {len(closed_gates)} gates with an edge after a closed enable, "
                            f"{len(lost_gates)} with a lost edge")

    elapsed = time.monotonic() - started
    print()
    for line in problems:
        print(f"gate_enable: self-test FAIL {line}")
    if problems:
        print(f"gate_enable: self-test FAIL in {args.states} states, {elapsed:.0f} s")
        return False
    print(f"gate_enable: self-test PASS in {args.states} states, the check failed on both bad inputs "
          f"for the expected reason, {elapsed:.0f} s")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--states", type=int, choices=[2, 4], default=2,
                        help="2: the bench's own build (PWMC_VERILATOR), 4: the four-state simulator (PWMC_SIM)")
    parser.add_argument("--out", type=Path, default=ROOT / "build/gate_enable", help="build and log folder")
    parser.add_argument("--runs", nargs="+", default=RUNS, help="bench runs, by test name")
    parser.add_argument("--jobs", type=int, help="runs side by side, by default 2 in two states and 1 in four")
    parser.add_argument("--self-test", action="store_true", help="run the check on its bad inputs instead")
    parser.add_argument("--design", type=Path, nargs="+", default=[ROOT / "design.json", ROOT / "design_140.json"],
                        help="design files, the first for the sources, all for the runs")
    args = parser.parse_args()
    args.out = args.out.resolve() / f"{args.states}_state"
    args.design = [path.resolve() for path in args.design if path.exists() or path == args.design[0]]
    args.jobs = args.jobs or (2 if args.states == 2 else 1)

    args.simulator = shlex.split(os.environ.get("PWMC_SIM", ""))
    if args.states == 4 and not args.simulator:
        sys.exit("gate_enable: FAIL, no four-state simulator in PWMC_SIM")

    args.designs = [json.loads(path.read_text()) for path in args.design]
    design = args.designs[0]
    passed = self_test(args, design) if args.self_test else check(args, design)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
