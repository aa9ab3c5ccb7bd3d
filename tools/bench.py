#!/usr/bin/env python3
# Testbench runner

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_MODELS = [
    os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "primitives.v"),
    os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
]
CELL_DEFINES = ["FUNCTIONAL", "UNIT_DELAY="]
THREADS = 3

# Start state plusargs of a Verilator model
RANDOM_RESET = "+verilator+rand+reset+"
RANDOM_SEED = "+verilator+seed+"

# Throughput figure of the workload run
SWATH_FIGURE = re.compile(r"^FIGURE swath_cycles (\d+)$")

# Lines that Verilator prints after the bench's own output
TRAILER = re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n|Verilator: )")


def macro_models(design):
    return [os.path.join(KIT, "sky130_sram_macros", "verilog", name + ".v") for name in design["macros"]]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def lanes_copy(design, lanes, build):
    """RTL with the LANES default changed, since the bench never overrides parameters."""
    folder = os.path.join(build, "lanes_%d" % lanes)
    os.makedirs(folder, exist_ok=True)
    files = []
    changed = 0
    for path in design["files"]:
        text = open(path).read()
        if os.path.basename(path) == design["top"] + ".sv":
            text, count = re.subn(r"(parameter\s+int\s+LANES\s*=\s*)\d+", r"\g<1>%d" % lanes, text, count=1)
            changed += count
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as stream:
            stream.write(text)
        files.append(copy)
    if changed != 1:
        sys.exit("bench: the LANES default of %s was not found" % design["top"])
    return files


def judge(returncode, output):
    lines = [line for line in output.splitlines() if line.strip() and not TRAILER.match(line)]
    if any("BENCH FAIL" in line for line in lines):
        return "FAIL", next(line for line in lines if "BENCH FAIL" in line)
    if returncode != 0:
        return "FAIL", "exit code %d: %s" % (returncode, lines[-1] if lines else "no output")
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "FAIL", "last line is not BENCH PASS: %s" % (lines[-1] if lines else "no output")
    figure = next((line for line in lines if line.startswith("FIGURE ")), "")
    return "PASS", figure


def swath_verdict(results, bound, lanes):
    """Compare the workload's swath period with its bound; a missing figure fails."""
    figures = [int(match.group(1)) for _, verdict, _, detail in results
               for match in [SWATH_FIGURE.match(detail)] if verdict == "PASS" and match]
    if len(figures) != 1:
        print("bench: FAIL %d swath_cycles figures for the bound %.1f, 1 expected" % (len(figures), bound))
        return False
    verdict = "PASS" if figures[0] <= bound else "FAIL"
    print("bench: %s swath_cycles %d against the bound %.1f%s" % (verdict, figures[0], bound,
                                                                 " at LANES %d" % lanes if lanes else ""))
    return verdict == "PASS"


def verilator_build(sources, design, build):
    binary = os.path.join(build, "verilator", design["bench"]["top"])
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", design["bench"]["top"],
               "-Mdir", os.path.join(build, "verilator"), "-o", design["bench"]["top"]]
    command += ["-D" + define for define in CELL_DEFINES] + sources

    # Verilator seeks an include file only in the search path, not beside the file that includes it
    command += sorted({"-I" + (os.path.dirname(path) or ".") for path in design["bench"]["inc"]})
    print("bench: building with Verilator", flush=True)
    log = os.path.join(build, "verilator_build.log")
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("bench: Verilator build failed, see %s" % log)
    return binary


def start_state(words, top):
    """Poppy's options for the start state that a run asks of Verilator, where the last setting wins."""
    reset = "0"
    seed = "1"
    for word in words:
        if word.startswith(RANDOM_RESET):
            reset = word[len(RANDOM_RESET):]
        elif word.startswith(RANDOM_SEED):
            seed = word[len(RANDOM_SEED):]
    if reset == "0":
        return []

    # The two-state part also prints every read and write of the SRAM models,
    # as if their VERBOSE parameter were set; the judge reads past them.
    if reset == "1":
        return ["--two-state=1", "--two-state-module", top]
    if reset == "2":
        return ["--two-state=random:%s" % seed, "--two-state-module", top]
    sys.exit("bench: unknown start state %s%s" % (RANDOM_RESET, reset))


def simulator_command(simulator, binary, sources, design, plusargs, period):
    words = plusargs.split() + ["+period_ns=%s" % period]
    if simulator == "verilator":
        return [binary] + words
    command = ["poppy", "sim", "--top", design["bench"]["top"], "--timescale", "1ns/1ps",
               "--threads", "1", "--build-threads", str(THREADS), "--seed", "1"]
    command += start_state(words, design["top"])
    words = [word for word in words if not word.startswith("+verilator+")]
    command += ["-D" + define for define in CELL_DEFINES]
    for source in sources:
        command += ["-v", source] if source in CELL_MODELS else [source]
    return command + words


def main():
    parser = argparse.ArgumentParser(description="Run the testbench runs that design.json lists.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/bench")
    parser.add_argument("--simulator", choices=["poppy", "verilator"], default="poppy")
    parser.add_argument("--run", action="append", help="plusargs of one run (default: every run of design.json)")
    parser.add_argument("--lanes", type=int, help="LANES default of the copied RTL")
    parser.add_argument("--swath-bound", type=float, help="largest swath_cycles figure that passes")
    parser.add_argument("--extra", action="append", default=[], help="check file compiled after the bench's own")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    build = os.path.join(arguments.build, arguments.simulator + ("_lanes_%d" % arguments.lanes
                                                                 if arguments.lanes else ""))
    if os.path.isdir(build):
        shutil.rmtree(build)
    os.makedirs(build)

    files = lanes_copy(design, arguments.lanes, build) if arguments.lanes else list(design["files"])
    sources = CELL_MODELS + macro_models(design) + files + design["bench"]["files"] + arguments.extra
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        sys.exit("bench: missing sources: %s" % ", ".join(missing))
    period = design["clocks"][0]["period_ns"]
    runs = arguments.run or design["bench"]["plusargs"]

    binary = None
    if arguments.simulator == "verilator":
        binary = verilator_build(sources, design, build)

    results = []
    for plusargs in runs:
        name = run_name(plusargs)
        print("bench: run %s" % name, flush=True)
        command = simulator_command(arguments.simulator, binary, sources, design, plusargs, period)
        start = time.monotonic()
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                errors="replace")
        seconds = time.monotonic() - start
        with open(os.path.join(build, name + ".log"), "w") as stream:
            stream.write(" ".join(command) + "\n" + result.stdout + result.stderr)
        verdict, detail = judge(result.returncode, result.stdout)
        print("bench: %s %s in %.1f s %s" % (name, verdict, seconds, detail), flush=True)
        results.append((name, verdict, seconds, detail))

    print("\n%-32s %-6s %8s  %s" % ("run", "result", "seconds", "detail"))
    for name, verdict, seconds, detail in results:
        print("%-32s %-6s %8.1f  %s" % (name, verdict, seconds, detail))
    print("%-32s %-6s %8.1f" % ("total", "", sum(row[2] for row in results)))
    failed = [row[0] for row in results if row[1] != "PASS"]
    if failed:
        print("bench: %d of %d runs failed: %s" % (len(failed), len(results), ", ".join(failed)))
    if arguments.swath_bound is not None and not swath_verdict(results, arguments.swath_bound, arguments.lanes):
        failed.append("swath_cycles bound")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
