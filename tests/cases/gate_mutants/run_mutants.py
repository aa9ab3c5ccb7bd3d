#!/usr/bin/env python3
# Hand mutants of the lane group gates

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
FILTER = "rtl/matched_filter.sv"
LANE = "rtl/filter_lane.sv"
BEAM_LANE = "rtl/beam_lane.sv"

# The benches share this many CPUs, whatever threads the simulator starts
CPUS = 4

RUN_RESULT = re.compile(r"^bench: (\S+) (PASS|FAIL) in ([0-9.]+) s ?(.*)$")

# Name, file, original text (exactly once in the file), replacement, description, reason if equivalent
MUTANTS = [
    ("a", FILTER,
     "      .enable      (lane_enable[lane] & capture),\n",
     "      .enable      (lane_enable[lane]),\n",
     "filter result gate without capture, loads results in every lane cycle", None),
    ("b", FILTER,
     "      .enable      (lane_enable[lane] & capture),\n",
     "      .enable      (capture),\n",
     "filter result gate without the lane enable",
     "capture is high only in the cycle after capture_countdown was 1, and lane_enable of every lane loads "
     "capture_countdown != 0 at the same edge, so every lane enable is high whenever capture is"),
    ("c", FILTER,
     "  assign operand_load = busy & (sector == 2'd1);\n",
     "  assign operand_load = busy & (sector == 2'd2);\n",
     "operand gate opens in sector 2 instead of sector 1", None),
    ("d", FILTER,
     "      .enable      (lane_enable[lane] & operand_load),\n      .test_enable (scan_en),\n",
     "      .enable      (lane_enable[lane] & operand_load),\n      .test_enable (1'b1),\n",
     "operand gate test enable tied high, open in every cycle", None),
    ("e", FILTER,
     "        .enable      (lane_enable[lane] & lane_sample_load[lane]),\n",
     "        .enable      (lane_enable[lane] & operand_load),\n",
     "lane 4 sample gate takes operand_load instead of its own sample load", None),
    ("f", FILTER,
     "      assign sample_clock = operand_clock;\n",
     "      assign sample_clock = result_clock;\n",
     "lanes 0 to 3 take the next sample on the result clock", None),
    ("g", BEAM_LANE,
     "    .enable      (enable & result_load),\n",
     "    .enable      (enable),\n",
     "beam lane result gate without result_load, loads in every lane cycle", None),
    ("h", BEAM_LANE,
     "    .enable      (enable & result_load),\n",
     "    .enable      (result_load),\n",
     "beam lane result gate without the lane enable",
     "result_load reaches only lanes outside result_lanes with their enable low, lanes 1 to 4 of the last round "
     "at LANES 5, and the unload never sends those lanes' results with result_valid high"),
    ("i", LANE,
     "  always_ff @(posedge result_clk) begin\n",
     "  always_ff @(posedge operand_clk) begin\n",
     "filter lane results clocked by the operand clock", None),
    ("j", BEAM_LANE,
     "    .enable      (enable & result_load),\n    .test_enable (scan_en),\n",
     "    .enable      (enable & result_load),\n    .test_enable (1'b1),\n",
     "beam lane result gate test enable tied high, open in every cycle", None),
]


def mutate(text, original, replacement, name, path):
    count = text.count(original)
    if count != 1:
        sys.exit("gate mutants: FAIL, mutant %s no longer applies: its text occurs %d times in %s, 1 expected"
                 % (name, count, path))
    return text.replace(original, replacement)


def copy_sources(folder, mutant):
    source = os.path.join(folder, "source")
    if os.path.isdir(source):
        shutil.rmtree(source)
    os.makedirs(os.path.join(source, "tests"))
    for name in ["rtl", "tb"]:
        shutil.copytree(os.path.join(ROOT, name), os.path.join(source, name))
    shutil.copy(os.path.join(ROOT, "design.json"), source)
    os.symlink(os.path.join(ROOT, "tests", "cases"), os.path.join(source, "tests", "cases"))

    # Apply the one edit
    if mutant:
        name, path, original, replacement = mutant[:4]
        target = os.path.join(source, path)
        text = mutate(open(target).read(), original, replacement, name, path)
        with open(target, "w") as stream:
            stream.write(text)
    return source


def run_bench(build, name, mutant, expected_runs):
    folder = os.path.join(build, name)
    source = copy_sources(folder, mutant)
    log = os.path.join(folder, "bench.log")
    command = [sys.executable, os.path.join(ROOT, "tools", "bench.py"), "--build", os.path.join(folder, "runs")]
    print("gate mutants: %s started in %s" % (name, folder), flush=True)
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=source, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    # Read the verdict of each run
    runs = []
    for line in open(log, errors="replace"):
        match = RUN_RESULT.match(line.rstrip("\n"))
        if match:
            runs.append((match.group(1), match.group(2), match.group(4)))
    failed = [run for run in runs if run[1] == "FAIL"]
    if len(runs) != expected_runs or (result.returncode != 0) != bool(failed):
        outcome = "error"
    else:
        outcome = "caught" if failed else "passed"
    print("gate mutants: %s %s, %d of %d runs failed, %.0f s" % (name, outcome, len(failed), len(runs), seconds),
          flush=True)
    return {"name": name, "outcome": outcome, "failed": failed, "runs": len(runs), "seconds": seconds, "log": log}


def verdict(mutant, result):
    equivalent = mutant[5] is not None
    if result["outcome"] == "error":
        return "ERROR", False
    if result["outcome"] == "caught":
        return ("CAUGHT, LISTED AS EQUIVALENT", False) if equivalent else ("caught", True)
    return ("survived, equivalent", True) if equivalent else ("SURVIVED", False)


def main():
    parser = argparse.ArgumentParser(description="Run every bench run on copies of the RTL with one group gate "
                                                 "mutant each.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "gate_mutants"))
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, CPUS + 1), help="benches at a time")
    parser.add_argument("--mutant", action="append", help="name of a mutant to run (default: all)")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    mutants = [mutant for mutant in MUTANTS if not arguments.mutant or mutant[0] in arguments.mutant]
    unknown = set(arguments.mutant or []) - {mutant[0] for mutant in MUTANTS}
    if unknown:
        sys.exit("gate mutants: FAIL, unknown mutants %s" % ", ".join(sorted(unknown)))

    # Check every edit against the checkout before any run
    for mutant in mutants:
        mutate(open(os.path.join(ROOT, mutant[1])).read(), mutant[2], mutant[3], mutant[0], mutant[1])
    expected_runs = len(json.load(open(os.path.join(ROOT, "design.json")))["bench"]["plusargs"])
    print("gate mutants: %d mutants apply, %d runs each" % (len(mutants), expected_runs), flush=True)

    # Keep the simulator's build threads of parallel benches on a few CPUs
    cpus = sorted(os.sched_getaffinity(0))[:CPUS]
    os.sched_setaffinity(0, cpus)
    print("gate mutants: %d benches at a time on CPUs %s" % (arguments.jobs, ",".join(map(str, cpus))), flush=True)

    # Run the unmutated copy
    start = time.monotonic()
    baseline = run_bench(build, "unmutated", None, expected_runs)
    if baseline["outcome"] != "passed":
        sys.exit("gate mutants: FAIL, the unmutated copy did not pass, %d of %d runs failed%s, see %s"
                 % (len(baseline["failed"]), baseline["runs"],
                    " and its log is incomplete" if baseline["outcome"] == "error" else "", baseline["log"]))

    # Run the mutants
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_bench, build, mutant[0], mutant, expected_runs) for mutant in mutants]
        results = [future.result() for future in futures]

    # Report
    print("\n%-9s %-18s %-29s %-6s %7s  %s" % ("mutant", "file", "verdict", "failed", "seconds", "description"))
    print("%-9s %-18s %-29s %-6s %7.0f  %s" % ("unmutated", "", "passed", "0/%d" % baseline["runs"],
                                                baseline["seconds"], ""))
    good = True
    for mutant, result in zip(mutants, results):
        text, ok = verdict(mutant, result)
        good = good and ok
        print("%-9s %-18s %-29s %-6s %7.0f  %s" % (mutant[0], os.path.basename(mutant[1]), text,
                                                    "%d/%d" % (len(result["failed"]), result["runs"]),
                                                    result["seconds"], mutant[4]))
    print("\nFirst failing run of each caught mutant:")
    for result in results:
        if result["failed"]:
            name, _, detail = result["failed"][0]
            print("  %s: %s %s" % (result["name"], name, detail))
    print("\nReasons of the equivalent mutants:")
    for mutant in mutants:
        if mutant[5]:
            print("  %s: %s" % (mutant[0], mutant[5]))
    print("\ngate mutants: %.0f s in all" % (time.monotonic() - start))
    if not good:
        print("gate mutants: FAIL, a mutant survived or was judged against its listing")
        sys.exit(1)
    print("gate mutants: PASS")


if __name__ == "__main__":
    main()
