#!/usr/bin/env python3
# Reset X check of swath_bp

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(HERE, "xcheck_tb.sv")
TIME_LIMIT_S = 600
CONTROLS = ["stave_ready", "beam_valid", "HREADYOUT", "HRESP", "irq", "clk_fe_out"]

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)


def fail(message):
    print(f"xcheck: {message}", flush=True)
    print("XCHECK FAIL", flush=True)
    sys.exit(1)


def cut_driver(text, port, path):
    """Write a copy of the netlist whose cell driving the port drives a dangling net instead."""
    pin = re.compile(r"\.(X|Y|Q|Q_N)\(\s*" + re.escape(port) + r"\s*\)")
    drivers = []
    for match in INSTANCE.finditer(text):
        found = pin.search(match.group(3))
        if found:
            drivers.append((match, found))
    if len(drivers) != 1:
        fail(f"{len(drivers)} cells drive {port}, exactly 1 expected")
    match, found = drivers[0]
    start = match.start(3) + found.start()
    end = match.start(3) + found.end()
    with open(path, "w") as stream:
        stream.write(text[:start] + f".{found.group(1)}(xcheck_cut_{port})" + text[end:])
    print(f"xcheck: cut copy {path}: {match.group(1)} {match.group(2)} no longer drives {port}, "
          f"which is left undriven", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check that the control outputs are known after reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command; sources follow")
    parser.add_argument("--cut", choices=CONTROLS, help="run a copy with this output left undriven")
    arguments = parser.parse_args()

    for path in (arguments.netlist, BENCH):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.build, exist_ok=True)

    # Count the cells
    text = open(arguments.netlist).read()
    cells = sum(1 for _ in INSTANCE.finditer(text))
    print(f"xcheck: {cells} cells and macros in {arguments.netlist}", flush=True)
    if cells == 0:
        fail(f"no cells in {arguments.netlist}")

    # Cut an output in a copy
    netlist = arguments.netlist
    if arguments.cut:
        netlist = os.path.join(arguments.build, f"cut_{arguments.cut}.v")
        cut_driver(text, arguments.cut, netlist)

    # Simulate
    command = shlex.split(arguments.simulator) + [BENCH, netlist]
    log = os.path.join(arguments.build, "xcheck.log")
    print(f"xcheck: simulating, log in {log}", flush=True)
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=TIME_LIMIT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the simulator did not finish: {error}")
    seconds = time.monotonic() - start
    with open(log, "w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in command) + "\n" + result.stdout)

    # Judge the run
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("xcheck:"):
            print(line, flush=True)
    reported = {}
    for line in lines:
        match = re.match(r"xcheck: control (\w+) unknown in (\d+) of (\d+) samples", line)
        if match:
            reported[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    problems = []
    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}")
    if "XCHECK PASS" not in lines:
        problems.append("no XCHECK PASS line from the bench")
    problems += [f"no result for {name}" for name in CONTROLS if name not in reported]
    problems += [f"{name} unknown in {count} samples" for name, (count, _) in reported.items() if count]
    problems += [f"{name} never sampled" for name, (_, total) in reported.items() if total == 0]
    print(f"xcheck: simulation took {seconds:.1f} s", flush=True)
    if problems:
        fail("; ".join(problems))
    print("XCHECK PASS", flush=True)


if __name__ == "__main__":
    main()
