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
PERIOD_NS = 7.142
FILTER_EDGES = 10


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, type=Path, help="routed layout (DEF)")
    parser.add_argument("--spef", required=True, type=Path, help="slow-corner parasitics")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scripts/fault_response")
    args = parser.parse_args()

    layout = shlex.split(os.environ.get("PWMC_LAYOUT", ""))
    if not layout:
        fail("PWMC_LAYOUT names no layout tool; the make target takes it from tools/tools.mk")
    for path in (args.design, args.spef):
        if not path.is_file():
            fail(f"missing file {path}")
    settings = flow_settings(["SLOW_LIB_FILES", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"])
    args.work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "REPORT_DESIGN": str(args.design.resolve()),
        "REPORT_LEFS": " ".join(settings["TECH_LEF"] + settings["SC_LEF"] + settings["ADDITIONAL_LEFS"]),
        "REPORT_LIBS": " ".join(settings["SLOW_LIB_FILES"]),
        "REPORT_SDC": str((ROOT / args.sdc).resolve()),
        "REPORT_SPEF": str(args.spef.resolve()),
    })
    print(f"Fault response of {args.design} at the slow corner", flush=True)
    log = args.work / "session.log"
    command = ["timeout", "900"] + layout + ["-exit", "-no_splash", "-threads", "4", str(ROOT / "scripts/fault_response.tcl")]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    if result.returncode or "fault_response: done" not in result.stdout:
        fail(f"the layout tool stopped with {result.returncode} before the end of the paths, see {log}")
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

    delay_ns = pin_ns - insertion_ns
    bound_ns = FILTER_EDGES * PERIOD_NS + delay_ns + clock_to_out_ns
    rows = [
        ("pin to first stage with setup", pin_ns),
        ("clock insertion at first stage", insertion_ns),
        ("d", delay_ns),
        (f"t_co (worst pad, {pad_name[0]})", clock_to_out_ns),
        ("d + t_co", delay_ns + clock_to_out_ns),
        (f"{FILTER_EDGES} T + d + t_co", bound_ns),
    ]
    for label, value in rows:
        print(f"  {label:34} {value:8.3f} ns")
    print(f"  pads low within {bound_ns:.1f} ns, {bound_ns / PERIOD_NS:.2f} clk periods, of the falling edge at the pin")


if __name__ == "__main__":
    main()
