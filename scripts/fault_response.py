#!/usr/bin/env python3
"""Fault response time"""

import argparse
import os
import re
import shlex
import subprocess
from pathlib import Path

from flow_settings import fail, flow_settings

ROOT = Path(__file__).resolve().parent.parent
FILTER_EDGES = 10
LIMIT_CYCLES = 12
NUMBER = r"[0-9]+(\.[0-9]*)?|\.[0-9]+"


def report_paths(text):
    """Split the session's report_checks output into paths, each a list of lines."""
    paths = re.split(r"\n(?=Startpoint: )", text)
    return [path.splitlines() for path in paths if path.startswith("Startpoint: ")]


def column(line):
    return float(line.split()[1])


def arrival(path):
    """The path's data arrival time, where the path's points end."""
    times = [float(line.split()[0]) for line in path if line.strip().endswith("data arrival time")]
    return times[0] if times else None


def sdc_commands(text):
    """The SDC's commands, one string each, with continued lines joined and comments dropped."""
    lines = [line.strip() for line in re.sub(r"\\\n", " ", text).splitlines()]
    return [line for line in lines if line and not line.startswith("#")]


def clock_period(sdc):
    """The clk period in ns, read exactly from its number or from the one variable that holds it."""
    if not sdc.is_file():
        fail(f"missing file {sdc}")
    commands = sdc_commands(sdc.read_text())
    clocks = [line for line in commands if line.startswith("create_clock ") and re.search(r"\s-name\s+clk(\s|$)", line)]
    if len(clocks) != 1:
        fail(f"{sdc}: {len(clocks)} create_clock commands name clk, so its period is unknown")
    period = re.search(r"\s-period\s+(\[[^\]]*\]|\S+)", clocks[0])
    if not period:
        fail(f"{sdc}: clk has no -period in: {clocks[0]}")
    value = period.group(1)

    # Follow a variable to its one assignment
    variable = re.fullmatch(r"\$(\w+)|\$\{(\w+)\}", value)
    if variable:
        name = variable.group(1) or variable.group(2)
        assignments = [line for line in commands if re.match(rf"set\s+{name}\s", line)]
        if len(assignments) != 1:
            fail(f"{sdc}: {name} is set {len(assignments)} times, so the clk period is unknown")
        value = assignments[0].split(None, 2)[2]
    if not re.fullmatch(NUMBER, value) or float(value) <= 0:
        fail(f"{sdc}: the clk period {value} is not a plain number of ns")
    return float(value)


def measure(layout, settings, args, sdc, work):
    """Give the session's figures for one SDC, in ns."""
    expected_ns = clock_period(sdc)
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "REPORT_DESIGN": str(args.design.resolve()),
        "REPORT_LEFS": " ".join(settings["TECH_LEF"] + settings["SC_LEF"] + settings["ADDITIONAL_LEFS"]),
        "REPORT_LIBS": " ".join(settings["SLOW_LIB_FILES"]),
        "REPORT_SDC": str(sdc.resolve()),
        "REPORT_SPEF": str(args.spef.resolve()),
    })
    log = work / "session.log"
    print(f"  timing session on {sdc}, log {log}", flush=True)
    command = ["timeout", "900"] + layout + ["-exit", "-no_splash", "-threads", str(args.threads),
                                             str(ROOT / "scripts/fault_response.tcl")]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    if result.returncode or "fault_response: done" not in result.stdout:
        fail(f"the layout tool stopped with {result.returncode} before the end of the paths, see {log}")

    # Period as the session read it
    read = re.findall(r"^fault_response: clk period (\S+)$", result.stdout, re.MULTILINE)
    if len(read) != 1 or not re.fullmatch(NUMBER, read[0]):
        fail(f"cannot read the session's clk period in {log}")
    period_ns = float(read[0])
    if abs(period_ns - expected_ns) > 1e-6:
        fail(f"{sdc} reads as {expected_ns:g} ns, but the session timed clk at {period_ns:g} ns")

    paths = report_paths(result.stdout)
    if len(paths) != 3:
        fail(f"expected three paths in {log}, found {len(paths)}")
    pin_path, clock_path, pad_path = paths

    # Pin to the first stage, with its setup time
    pin_arrival = arrival(pin_path)
    setup = [-float(line.split()[0]) for line in pin_path if "library setup time" in line]
    if pin_arrival is None or len(setup) != 1:
        fail(f"cannot read the pin's path in {log}")
    pin_ns = pin_arrival + setup[0]

    # Clock arrival at the first stage
    launch = [column(line) for line in clock_path if re.search(r"u_fault_sync/stage\[0\]\S*/CLK ", line)]
    if not launch:
        fail(f"cannot read the first stage's clock arrival in {log}")
    insertion_ns = launch[0]

    # Clock-to-out of the worst PWM pad
    clock_to_out_ns = arrival(pad_path)
    pad_name = [line.split()[1] for line in pad_path if line.startswith("Endpoint:")]
    if clock_to_out_ns is None or not pad_name:
        fail(f"cannot read the PWM pad path in {log}")

    return {"period": period_ns, "pin": pin_ns, "insertion": insertion_ns, "pad": pad_name[0],
            "d": pin_ns - insertion_ns, "t_co": clock_to_out_ns}


def report(figures):
    """Print the bound against the specification's limit and give the bound and whether it is met."""
    period_ns = figures["period"]
    bound_ns = FILTER_EDGES * period_ns + figures["d"] + figures["t_co"]
    limit_ns = LIMIT_CYCLES * period_ns
    rows = [
        ("T (clk period)", period_ns),
        ("pin to first stage with setup", figures["pin"]),
        ("clock insertion at first stage", figures["insertion"]),
        ("d", figures["d"]),
        (f"t_co (worst pad, {figures['pad']})", figures["t_co"]),
        ("d + t_co", figures["d"] + figures["t_co"]),
        (f"{FILTER_EDGES} T + d + t_co", bound_ns),
        (f"limit, {LIMIT_CYCLES} T", limit_ns),
    ]
    for label, value in rows:
        print(f"  {label:34} {value:8.3f} ns")
    print(f"  pads low within {bound_ns:.1f} ns, {bound_ns / period_ns:.2f} clk periods, of the falling edge at the pin")
    if bound_ns <= limit_ns:
        print(f"PASS  within {LIMIT_CYCLES} core cycles ({limit_ns:.2f} ns at {period_ns:g} ns) "
              f"with {limit_ns - bound_ns:.2f} ns to spare", flush=True)
    else:
        print(f"MISS  {bound_ns - limit_ns:.2f} ns over {LIMIT_CYCLES} core cycles ({limit_ns:.2f} ns at {period_ns:g} ns)",
              flush=True)
    return bound_ns, bound_ns <= limit_ns


def expect_failure(title, step):
    """Pass only if the step stops the script."""
    print(f"Self-test: {title}", flush=True)
    try:
        step()
    except SystemExit as stop:
        if stop.code == 1:
            print("Self-test: the script stops, as it must", flush=True)
            return
        raise
    fail(f"self-test: the script went on with {title}")


def self_test(layout, settings, args, sdc):
    """Feed altered copies of the SDC: three whose period cannot be read, and one whose period the layout misses."""
    folder = args.work / "self_test"
    folder.mkdir(parents=True, exist_ok=True)
    text = sdc.read_text()
    clock = re.search(r"^create_clock\s.*-name\s+clk\s.*$", text, re.MULTILINE)
    period = clock and re.search(r"\s-period\s+(\S+)", clock.group(0))
    if not period:
        fail(f"self-test: no clk period to alter in {sdc}")
    start = clock.start() + period.start()
    end = clock.start() + period.end()
    token = period.group(1)

    # Remove the period
    removed = folder / "period_removed.sdc"
    removed.write_text(text[:start] + text[end:])
    expect_failure("clk without -period", lambda: clock_period(removed))

    # Compute the period in Tcl
    computed = folder / "period_computed.sdc"
    computed.write_text(text[:start] + f" -period [expr {{1.0 * {token}}}]" + text[end:])
    expect_failure("clk period computed by expr", lambda: clock_period(computed))

    # Redefine clk where the file's reading does not look
    hidden = folder / "period_hidden.sdc"
    hidden.write_text(text + "eval create_clock -name clk -period 5.0 [get_ports clk]\n")
    expect_failure("clk redefined at 5 ns through eval", lambda: measure(layout, settings, args, hidden, folder / "hidden"))

    # Run the given SDC
    print(f"Self-test: the given SDC, {sdc}", flush=True)
    good = measure(layout, settings, args, sdc, folder / "given")
    good_bound, _ = report(good)

    # Shorten the period until the layout must miss
    # Half a nanosecond below (d + t_co) / 2, the bound lies 1 ns over 12 T if it follows T.
    wrong_ns = round((good["d"] + good["t_co"]) / 2 - 0.5, 3)
    if wrong_ns <= 0:
        fail(f"self-test: d + t_co of {good['d'] + good['t_co']:.3f} ns leaves no period to miss at")
    variable = re.fullmatch(r"\$(\w+)|\$\{(\w+)\}", token)
    if variable:
        name = variable.group(1) or variable.group(2)
        wrong_text, count = re.subn(rf"^(\s*set\s+{name}\s+)\S+", rf"\g<1>{wrong_ns}", text, flags=re.MULTILINE)
    else:
        wrong_text, count = text[:start] + f" -period {wrong_ns}" + text[end:], 1
    if count != 1:
        fail(f"self-test: cannot set the clk period of {sdc} to {wrong_ns} ns")
    wrong = folder / "period_wrong.sdc"
    wrong.write_text(wrong_text)
    print(f"Self-test: clk period {wrong_ns:g} ns, which the layout's d + t_co must miss", flush=True)
    if clock_period(wrong) != wrong_ns:
        fail(f"self-test: {wrong} does not read as {wrong_ns} ns")
    figures = measure(layout, settings, args, wrong, folder / "wrong")
    bound_ns, met = report(figures)

    # The bound must move by ten periods' change and miss
    shift_ns = bound_ns - good_bound
    expected_ns = FILTER_EDGES * (wrong_ns - good["period"])
    print(f"Self-test: the bound moved {shift_ns:.3f} ns for {expected_ns:.3f} ns of {FILTER_EDGES} T", flush=True)
    if abs(shift_ns - expected_ns) > 0.002:
        fail("self-test: the bound did not move with the period alone")
    if met:
        fail(f"self-test: a bound of {bound_ns:.2f} ns passed at {wrong_ns:g} ns")
    print("Self-test: the wrong period is reported as a miss, as it must be", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, type=Path, help="routed layout (DEF)")
    parser.add_argument("--spef", required=True, type=Path, help="slow-corner parasitics")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/func.sdc"), help="functional SDC, which sets T")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scripts/fault_response")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true",
                        help="pass only if altered copies of the SDC fail or move the bound to a miss")
    args = parser.parse_args()

    sdc = ROOT / args.sdc
    period_ns = clock_period(sdc)
    layout = shlex.split(os.environ.get("PWMC_LAYOUT", ""))
    if not layout:
        fail("PWMC_LAYOUT names no layout tool; the make target takes it from tools/tools.mk")
    for path in (args.design, args.spef):
        if not path.is_file():
            fail(f"missing file {path}")
    settings = flow_settings(["SLOW_LIB_FILES", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"])
    if args.self_test:
        self_test(layout, settings, args, sdc)
        return

    print(f"Fault response of {args.design} at the slow corner, clk {period_ns:g} ns "
          f"({1000 / period_ns:.1f} MHz) from {args.sdc}", flush=True)
    report(measure(layout, settings, args, sdc, args.work))


if __name__ == "__main__":
    main()
