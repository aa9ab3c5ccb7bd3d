#!/usr/bin/env python3
# Scan shift simulation of swath_bp

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(HERE, "scan_shift_tb.sv")
CHAINS = 8
TIME_LIMIT_S = 600

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
MACRO = re.compile(r"^\s*(sky130_sram_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"scan: FAIL {message}", flush=True)
    sys.exit(1)


def plain(name):
    """A name as the layout database gives it, without Verilog or Tcl escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_chains(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+) length (\d+) ", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
        elif not line.startswith("#"):
            fail(f"unread line in {path}: {line.strip()}")
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, {CHAINS} expected")
    return [lengths[chain] for chain in range(CHAINS)]


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        instances[plain(name)] = (master, match.start(3), match.end(3),
                                  dict(PIN.findall(body)))
    return instances


def break_chain(text, instances, order_path, chain, path):
    """Write a copy of the netlist whose middle flop on a chain skips the flop before it."""
    order = [plain(line.split()[1]) for line in open(order_path) if line.split()[0] == str(chain)]
    if len(order) < 3:
        fail(f"chain {chain} has no flops in {order_path}")
    middle = len(order) // 2
    target = instances.get(order[middle])
    source = instances.get(order[middle - 2])
    if not target or not source or "SCD" not in target[3] or "Q" not in source[3]:
        fail(f"flops {order[middle]} and {order[middle - 2]} of chain {chain} are not in the netlist")
    start, end = target[1], target[2]
    body, count = re.subn(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda m: f".SCD({source[3]['Q']})",
                          text[start:end])
    if count != 1:
        fail(f"no SCD pin on {order[middle]}")
    with open(path, "w") as stream:
        stream.write(text[:start] + body + text[end:])
    print(f"scan: broken copy {path}: {order[middle]} shifts from {order[middle - 2]}, "
          f"skipping {order[middle - 1]}", flush=True)


def force_select(text, macro_name, path):
    """Write a copy of the netlist whose given macro has its port 0 chip select tied active."""
    macros = {plain(match.group(2)): match for match in MACRO.finditer(text)}
    match = macros.get(macro_name)
    if not match:
        fail(f"no macro {macro_name} in the netlist; macros: {', '.join(sorted(macros))}")
    body, count = re.subn(r"\.csb0\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".csb0(1'b0)", match.group(3))
    if count != 1:
        fail(f"no csb0 pin on {macro_name}")
    with open(path, "w") as stream:
        stream.write(text[:match.start(3)] + body + text[match.end(3):])
    print(f"scan: copy {path}: csb0 of {macro_name} tied to 0", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain table of the stitching step")
    parser.add_argument("--order", required=True, help="flop order of the stitching step")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command; sources and plusargs follow")
    parser.add_argument("--break", dest="broken", type=int, help="run a copy with this chain broken")
    parser.add_argument("--select", dest="selected", help="run a copy with this macro's port 0 selected")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains, arguments.order, BENCH):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.build, exist_ok=True)

    # Check that the chains hold every scan flop
    lengths = read_chains(arguments.chains)
    print(f"scan: chain lengths {lengths}", flush=True)
    text = open(arguments.netlist).read()
    instances = read_instances(text)
    scan_flops = [name for name, (master, *_) in instances.items() if re.search(r"__s(e)?df\w+$", master)]
    lockups = [name for name, (master, *_) in instances.items() if re.search(r"__dlx\w+$", master)]
    print(f"scan: {len(instances)} cells, {len(scan_flops)} scan flops and {len(lockups)} latches in "
          f"{arguments.netlist}", flush=True)
    if len(scan_flops) != sum(lengths):
        fail(f"{len(scan_flops)} scan flops in the netlist, {sum(lengths)} on the chains")
    macros = len(MACRO.findall(text))
    print(f"scan: {macros} macros", flush=True)
    if macros == 0:
        fail(f"no macro in {arguments.netlist}")

    # Break a chain or select a macro in a copy
    netlist = arguments.netlist
    if arguments.broken is not None:
        netlist = os.path.join(arguments.build, f"broken_chain_{arguments.broken}.v")
        break_chain(text, instances, arguments.order, arguments.broken, netlist)
    if arguments.selected is not None:
        source = open(netlist).read()
        netlist = os.path.join(arguments.build, "selected_macro.v")
        force_select(source, arguments.selected, netlist)

    # Simulate
    command = shlex.split(arguments.simulator) + [BENCH, netlist]
    command += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    log = os.path.join(arguments.build, "scan_shift.log")
    print(f"scan: simulating, log in {log}", flush=True)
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
        if line.startswith("scan:") or "SCAN " in line:
            print(line, flush=True)
    reported = {}
    for line in lines:
        match = re.match(r"scan: chain (\d+) length (\d+), (\d+) bits compared, (\d+) wrong", line)
        if match:
            reported[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
    problems = []
    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}")
    if "SCAN PASS" not in lines:
        problems.append("no SCAN PASS line")
    if sorted(reported) != list(range(CHAINS)):
        problems.append(f"results for chains {sorted(reported)} only")
    problems += [f"chain {chain} ran at length {reported[chain][0]}" for chain in reported
                 if reported[chain][0] != lengths[chain]]
    problems += [f"chain {chain} compared no bits" for chain in reported if reported[chain][1] == 0]
    selects = [re.match(r"scan: chip selects of (\d+) macros sampled (\d+) times in test mode, (\d+) active", line)
               for line in lines]
    selects = [tuple(int(value) for value in match.groups()) for match in selects if match]
    if len(selects) != 1:
        problems.append("no chip select result")
    elif selects[0][0] != macros or selects[0][1] == 0 or selects[0][2] > 0:
        problems.append(f"chip selects of {selects[0][0]} of {macros} macros sampled {selects[0][1]} times, "
                        f"{selects[0][2]} active in test mode")
    print(f"scan: simulation took {seconds:.1f} s", flush=True)
    if problems:
        fail("; ".join(problems))
    print(f"scan: PASS, {sum(value[1] for value in reported.values())} bits compared on {CHAINS} chains, "
          f"chip selects of {macros} macros high at {selects[0][1]} samples", flush=True)


if __name__ == "__main__":
    main()
