#!/usr/bin/env python3
# Sample count proof

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

FORMAL_FOLDER = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(FORMAL_FOLDER))
PROOF = "samples_sent.sby"
FORMAL_FILES = [PROOF, "samples_sent_checker.sv"]
RTL_FILES = ["synchronizer.sv", "ping_sequencer.sv"]
SEQUENCER = "ping_sequencer.sv"
TIMEOUT_S = 600

INCREMENT = "samples_sent <= samples_sent + 16'd1;"
SET_BLOCK = """      if (merge_done) begin
        irq_status[2] <= 1'b1;
        samples_sent <= samples_sent + 16'd1;
      end
"""
HOST_WRITE = ("      if (host_state == HOST_IDLE && request_rise && register_access && host_write "
              "&& !register_write_refused) begin\n")


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise SystemExit("samples sent proof: the sequencer no longer holds %r once, so a broken copy can't be made"
                         % old.strip().splitlines()[0])
    return text.replace(old, new)


# Broken sequencers that the proof must refuse
def saturating_count(text):
    return replace_once(text, INCREMENT, "samples_sent <= samples_sent + {15'd0, ~&samples_sent};")


def clear_wins(text):
    text = replace_once(text, SET_BLOCK, "")
    return replace_once(text, HOST_WRITE, SET_BLOCK + HOST_WRITE)


BROKEN = [("count that saturates at 0xFFFF", saturating_count),
          ("clearing write that wins over the set", clear_wins)]


# Copy the sources into a tree of their own and run the proof there
def prove(name, work, change=None):
    tree = os.path.join(work, name)
    os.makedirs(os.path.join(tree, "rtl"))
    os.makedirs(os.path.join(tree, "tests", "formal"))
    for file_name in RTL_FILES:
        with open(os.path.join(ROOT, "rtl", file_name)) as source:
            text = source.read()
        if change and file_name == SEQUENCER:
            text = change(text)
        with open(os.path.join(tree, "rtl", file_name), "w") as copy:
            copy.write(text)
    for file_name in FORMAL_FILES:
        shutil.copy(os.path.join(FORMAL_FOLDER, file_name), os.path.join(tree, "tests", "formal", file_name))

    run = os.path.join(tree, "run")
    log_path = os.path.join(tree, "sby.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["sby", "-f", "-d", run, PROOF], cwd=os.path.join(tree, "tests", "formal"),
                                    stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return "TIMEOUT", log_path
    status_path = os.path.join(run, "status")
    if not os.path.exists(status_path):
        return "ERROR (rc %d)" % result.returncode, log_path
    with open(status_path) as status_file:
        status = status_file.read().split()
    return (status[0] if status else "ERROR"), log_path


def failed_asserts(log_path):
    with open(log_path) as log:
        return sorted({line.split("Assert failed in ")[1].split(" (")[0].strip()
                       for line in log if "Assert failed in " in line})


def main():
    parser = argparse.ArgumentParser(description="Prove the sample count of the ping sequencer, and see the proof "
                                                 "fail on broken copies.")
    parser.add_argument("--work", help="folder for the proof runs (default: a temporary folder, removed after)")
    arguments = parser.parse_args()

    work = arguments.work or tempfile.mkdtemp(prefix="samples_sent_proof_")
    if arguments.work:
        if os.path.exists(work):
            shutil.rmtree(work)
        os.makedirs(work)

    problems = []
    print("samples sent proof: proving %s from %s" % (SEQUENCER, os.path.join(ROOT, "rtl")), flush=True)
    status, log_path = prove("sequencer", work)
    print("samples sent proof: sequencer: %s (%s)" % (status, log_path), flush=True)
    if status != "PASS":
        problems.append("the proof of the sequencer ended %s" % status)

    for number, (what, change) in enumerate(BROKEN, 1):
        status, log_path = prove("broken_%d" % number, work, change)
        asserts = failed_asserts(log_path) if status == "FAIL" else []
        print("samples sent proof: %s: %s%s" % (what, status, "".join("\n    failed " + a for a in asserts)),
              flush=True)
        if status != "FAIL" or not asserts:
            problems.append("the proof did not refuse a %s (%s)" % (what, status))

    if not arguments.work:
        shutil.rmtree(work)
    for problem in problems:
        print("samples sent proof: FAIL: %s" % problem)
    print("samples sent proof: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
