#!/usr/bin/env python3
# Sample count proof

import argparse
import os
import shutil
import subprocess
import sys

FORMAL_FOLDER = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(FORMAL_FOLDER))
RTL_FOLDER = os.path.join(ROOT, "rtl")
PROOF = os.path.join(FORMAL_FOLDER, "samples_sent.sby")
CHECKER = os.path.join(FORMAL_FOLDER, "samples_sent_checker.sv")
SYNCHRONIZER = os.path.join(RTL_FOLDER, "synchronizer.sv")
SEQUENCER = os.path.join(RTL_FOLDER, "ping_sequencer.sv")
DEFAULT_OUT = os.path.join("build", "swath_bp", "formal", "samples_sent")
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
        raise ValueError("rtl/ping_sequencer.sv no longer holds %r once, so the broken copy can't be made"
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


# Write the proof task of one run
# The task keeps the options, engines and script of samples_sent.sby and
# names its files by absolute path, so that the run reads rtl/ of this tree
# or the broken copy beside it.
def write_task(folder, sequencer):
    with open(PROOF) as proof:
        lines = proof.read().splitlines()
    if "[files]" not in lines:
        raise ValueError("samples_sent.sby has no [files] section")
    task = lines[:lines.index("[files]") + 1] + [SYNCHRONIZER, sequencer, CHECKER]
    path = os.path.join(folder, "samples_sent.sby")
    with open(path, "w") as task_file:
        task_file.write("\n".join(task) + "\n")
    return path


# Run one proof in its own folder
def prove(out, name, change=None):
    folder = os.path.join(out, name)
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    sequencer = SEQUENCER
    if change:
        with open(SEQUENCER) as source:
            text = change(source.read())
        sequencer = os.path.join(folder, "ping_sequencer.sv")
        with open(sequencer, "w") as copy:
            copy.write(text)
    task = write_task(folder, sequencer)

    run = os.path.join(folder, "run")
    log_path = os.path.join(folder, "sby.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["sby", "-f", "-d", run, task], cwd=folder, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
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
    parser = argparse.ArgumentParser(description="Prove the sample count of the ping sequencer in rtl/, and see "
                                                 "the proof fail on broken copies.")
    parser.add_argument("out", nargs="?", default=DEFAULT_OUT,
                        help="folder for the proof runs (default: %(default)s)")
    parser.add_argument("--broken", action="store_true",
                        help="prove the copy whose count saturates in place of rtl/ping_sequencer.sv, "
                             "which must fail")
    arguments = parser.parse_args()

    # Check the tools and the sources
    for tool in ("sby", "yosys", "yosys-smtbmc", "yices-smt2"):
        if not shutil.which(tool):
            print("samples sent proof: %s not found" % tool)
            print("samples sent proof: FAIL")
            return 1
    for path in (PROOF, CHECKER, SYNCHRONIZER, SEQUENCER):
        if not os.path.isfile(path):
            print("samples sent proof: %s not found" % path)
            print("samples sent proof: FAIL")
            return 1
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    problems = []
    try:
        # Prove the sequencer
        if arguments.broken:
            print("samples sent proof: proving a copy of %s whose count saturates at 0xFFFF" % SEQUENCER, flush=True)
            status, log_path = prove(out, "sequencer", saturating_count)
        else:
            print("samples sent proof: proving %s" % SEQUENCER, flush=True)
            status, log_path = prove(out, "sequencer")
        asserts = failed_asserts(log_path) if status == "FAIL" else []
        print("samples sent proof: sequencer: %s (%s)%s" % (status, log_path,
                                                             "".join("\n    failed " + a for a in asserts)),
              flush=True)
        if status != "PASS":
            problems.append("the proof of the sequencer ended %s" % status)

        # See the proof refuse the broken copies
        for number, (what, change) in enumerate(BROKEN, 1):
            status, log_path = prove(out, "broken_%d" % number, change)
            asserts = failed_asserts(log_path) if status == "FAIL" else []
            print("samples sent proof: %s: %s (%s)%s" % (what, status, log_path,
                                                         "".join("\n    failed " + a for a in asserts)),
                  flush=True)
            if status != "FAIL" or not asserts:
                problems.append("the proof did not refuse a %s (%s)" % (what, status))
    except ValueError as error:
        problems.append(str(error))

    for problem in problems:
        print("samples sent proof: FAIL: %s" % problem)
    print("samples sent proof: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
