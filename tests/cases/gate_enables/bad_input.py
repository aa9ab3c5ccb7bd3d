#!/usr/bin/env python3
# Bad input of the gate enable check

import argparse
import glob
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
MESSAGE = "unknown clock gate enable in"
CHECK = "tb/gate_enable_checks.sv"

# The run starts from unknown registers, so it must not ask for a random two-state start
RUN = "+test=workload"
LOG = "test=workload.log"

# The break drops the reset value of the lane enables, which then stay unknown until the first edge out of reset
BROKEN_FILE = "rtl/matched_filter.sv"
BROKEN_LINE = "      lane_enable <= '0;\n"


def main():
    parser = argparse.ArgumentParser(description="Run the bench on a matched filter whose lane enables have no reset.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "gate_enables"))
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)

    # Copy the sources
    source = os.path.join(build, "source")
    if os.path.isdir(source):
        shutil.rmtree(source)
    os.makedirs(os.path.join(source, "tests"))
    for folder in ["rtl", "tb"]:
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(source, folder))
    shutil.copy(os.path.join(ROOT, "design.json"), source)
    os.symlink(os.path.join(ROOT, "tests", "cases"), os.path.join(source, "tests", "cases"))

    # Break the copy of the matched filter
    path = os.path.join(source, BROKEN_FILE)
    lines = open(path).readlines()
    if lines.count(BROKEN_LINE) != 1:
        sys.exit("gate enables: FAIL, the break no longer applies: %d lines of %s match, 1 expected"
                 % (lines.count(BROKEN_LINE), BROKEN_FILE))
    lines.remove(BROKEN_LINE)
    open(path, "w").writelines(lines)
    print("gate enables: reset of lane_enable removed from %s in %s" % (BROKEN_FILE, source), flush=True)

    # Run the bench on the copy
    runs = os.path.join(build, "runs")
    command = [sys.executable, os.path.join(ROOT, "tools", "bench.py"), "--build", runs, "--run", RUN,
               "--extra", CHECK]
    print("gate enables: running %s" % RUN, flush=True)
    result = subprocess.run(command, cwd=source)

    # Expect the check's message
    logs = glob.glob(os.path.join(runs, "*", LOG))
    if len(logs) != 1:
        sys.exit("gate enables: FAIL, %d run logs found under %s, 1 expected" % (len(logs), runs))
    found = [line.strip() for line in open(logs[0], errors="replace") if MESSAGE in line]
    if result.returncode == 0 or not found:
        sys.exit("gate enables: FAIL, the bench exited %d with %d gate enable errors on the bad input"
                 % (result.returncode, len(found)))
    print("gate enables: the check failed the run as expected, %d errors, the first:\n  %s" % (len(found), found[0]))


if __name__ == "__main__":
    main()
