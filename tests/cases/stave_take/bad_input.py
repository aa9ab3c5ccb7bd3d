#!/usr/bin/env python3
# Bad input of the stave take check

import argparse
import glob
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
RUN = "+test=ping_history"
MESSAGE = "that the bench did not send"
CHECK = "tb/stave_take_checks.sv"

# The break holds the last stave on the port for 64 clk_fe_out edges before the first command after it
BROKEN_FILE = "tb/sample_sent_checks.svh"
BROKEN_LINE = "    wait (sample_checks_busy === 1'b0);\n"
BREAK = "    repeat (64) @(posedge clk_fe_out);\n"


def main():
    parser = argparse.ArgumentParser(description="Run the bench on a driver that leaves a taken stave on the port.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "stave_take"))
    parser.add_argument("--simulator", help="simulator of tools/bench.py (default: its own)")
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

    # Break the copy of the driver
    path = os.path.join(source, BROKEN_FILE)
    lines = open(path).readlines()
    if lines.count(BROKEN_LINE) != 1:
        sys.exit("stave take: FAIL, the break no longer applies: %d lines of %s match, 1 expected"
                 % (lines.count(BROKEN_LINE), BROKEN_FILE))
    lines.insert(lines.index(BROKEN_LINE), BREAK)
    open(path, "w").writelines(lines)
    print("stave take: %s broken in %s" % (BROKEN_FILE, source), flush=True)

    # Run the bench on the copy
    runs = os.path.join(build, arguments.simulator or "default")
    command = [sys.executable, os.path.join(ROOT, "tools", "bench.py"), "--build", runs, "--run", RUN,
               "--extra", CHECK]
    if arguments.simulator:
        command += ["--simulator", arguments.simulator]
    print("stave take: running %s" % RUN, flush=True)
    result = subprocess.run(command, cwd=source)

    # Expect the check's message
    logs = glob.glob(os.path.join(runs, "*", "test=ping_history.log"))
    if len(logs) != 1:
        sys.exit("stave take: FAIL, %d run logs found under %s, 1 expected" % (len(logs), runs))
    found = [line.strip() for line in open(logs[0], errors="replace") if MESSAGE in line]
    if result.returncode == 0 or not found:
        sys.exit("stave take: FAIL, the bench exited %d with %d stave take errors on the bad input"
                 % (result.returncode, len(found)))
    print("stave take: the check failed the run as expected:\n  %s" % found[0])


if __name__ == "__main__":
    main()
