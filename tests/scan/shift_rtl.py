#!/usr/bin/env python3
# Scan shift simulation of the RTL

import argparse
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(HERE, "shift_rtl_tb.sv")
TIME_LIMIT_S = 600
SHOWN_ERRORS = 8


def fail(message):
    print(f"shift: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Shift the RTL in test mode with every assertion on.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--case", required=True, help="testbench case whose first sample is sent")
    parser.add_argument("--simulator", required=True, help="simulator command; sources and plusargs follow")
    parser.add_argument("--exit", dest="exit_style", choices=["documented", "reverse"], default="documented",
                        help="how test mode is left; reverse, with the resets high, must fail")
    parser.add_argument("sources", nargs="+", help="RTL files")
    arguments = parser.parse_args()

    case = os.path.abspath(arguments.case)
    for path in [BENCH] + arguments.sources + [os.path.join(case, name) for name in
                                                ("coeff.hex", "config.hex", "script.hex", "expect.hex")]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.build, exist_ok=True)

    # Simulate
    command = shlex.split(arguments.simulator) + [BENCH] + arguments.sources
    command += [f"+case={case}", f"+exit={arguments.exit_style}"]
    log = os.path.join(arguments.build, f"shift_rtl_{arguments.exit_style}.log")
    print(f"shift: simulating with the {arguments.exit_style} exit, log in {log}", flush=True)
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=TIME_LIMIT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the simulator did not finish: {error}")
    seconds = time.monotonic() - start
    with open(log, "w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in command) + "\n" + result.stdout)

    # Show progress and the first errors
    lines = result.stdout.splitlines()
    errors = [index for index, line in enumerate(lines)
              if ("error" in line.lower() or "SHIFT FAIL" in line) and "warning" not in line.lower()]
    for line in lines:
        if line.startswith("shift:") or line.startswith("SHIFT PASS"):
            print(line, flush=True)
    for index in errors[:SHOWN_ERRORS]:
        print(f"shift: {lines[index].strip()}", flush=True)
        if index + 1 < len(lines) and lines[index + 1][:1].isspace():
            print(f"shift:   {lines[index + 1].strip()}", flush=True)
    print(f"shift: {len(errors)} error lines, simulation took {seconds:.1f} s", flush=True)

    # Judge the run
    problems = []
    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}")
    if errors:
        problems.append(f"{len(errors)} error lines")
    if "SHIFT PASS" not in lines:
        problems.append("no SHIFT PASS line")
    if problems:
        fail("; ".join(problems))
    print("shift: PASS", flush=True)


if __name__ == "__main__":
    main()
